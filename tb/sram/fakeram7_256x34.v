`timescale 1ns/1ps
// Simulation model of the fakeram7_256x34 macro: a write replaces the word, and the
// read port holds a word for one cycle after a read and is unknown otherwise.
module fakeram7_256x34 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [33:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [33:0] wd_in;
  input clk;
  input ce_in;

  reg [33:0] mem [0:255];

  // Lines planted by the testbench. +plant=NS:INSTANCE:SET:WORD, with more entries after commas,
  // writes WORD (hex) at address SET at NS ns when the path of this macro's parent ends in INSTANCE,
  // such as u_way2.u_tag_ram. Backslashes and spaces are dropped from the path first, so that the
  // escaped names of a flat netlist match too, and the name may follow an underscore, since the
  // sign-off's gate-level runs prefix the flat names (u_u_way2.u_tag_ram). The entries of one instance come in order of time.
  reg [8*1024-1:0] plant_text;
  reg [8*256-1:0]  plant_raw;
  reg [8*256-1:0]  plant_path;
  reg [8*64-1:0]   plant_name;
  reg [7:0]        plant_char;
  reg [63:0]       plant_ns;
  reg [7:0]        plant_set;
  reg [33:0]       plant_word;
  reg              plant_match;
  integer          plant_index;
  integer          plant_position;
  integer          plant_field;
  integer          plant_length;

  function [3:0] plant_hex;
    input [7:0] c;
    begin
      if (c >= "a") plant_hex = c - 8'd87;
      else if (c >= "A") plant_hex = c - 8'd55;
      else plant_hex = c - 8'd48;
    end
  endfunction

  task plant_apply;
    begin
      plant_length = 0;
      while (plant_length < 64 && plant_name[8*plant_length +: 8] != 0) plant_length = plant_length + 1;
      plant_match = plant_length > 0 && (plant_path[8*plant_length +: 8] == "." || plant_path[8*plant_length +: 8] == "_"
                                         || plant_path[8*plant_length +: 8] == 0);
      for (plant_index = 0; plant_index < plant_length; plant_index = plant_index + 1)
        if (plant_path[8*plant_index +: 8] != plant_name[8*plant_index +: 8]) plant_match = 0;
      if (plant_match) begin
        if (plant_ns > $time) #(plant_ns - $time);
        mem[plant_set] <= plant_word;
        $display("plant: %0s set %0d holds %h from %0d ns", plant_name, plant_set, plant_word, $time);
      end
      plant_field = 0;
      plant_ns = 0;
      plant_name = 0;
      plant_set = 0;
      plant_word = 0;
    end
  endtask

  initial begin
    plant_text = 0;
    if ($value$plusargs("plant=%s", plant_text)) begin
      $sformat(plant_raw, "%m");
      plant_path = 0;
      for (plant_position = 255; plant_position >= 0; plant_position = plant_position - 1) begin
        plant_char = plant_raw[8*plant_position +: 8];
        if (plant_char != 0 && plant_char != "\\" && plant_char != " ") plant_path = {plant_path, plant_char};
      end
      while (plant_path != 0 && plant_path[7:0] != ".") plant_path = plant_path >> 8;
      plant_path = plant_path >> 8;

      plant_field = 0;
      plant_ns = 0;
      plant_name = 0;
      plant_set = 0;
      plant_word = 0;
      for (plant_position = 1023; plant_position >= 0; plant_position = plant_position - 1) begin
        plant_char = plant_text[8*plant_position +: 8];
        if (plant_char == ",") plant_apply;
        else if (plant_char == ":") plant_field = plant_field + 1;
        else if (plant_char != 0)
          case (plant_field)
            0: plant_ns = plant_ns * 10 + (plant_char - 8'd48);
            1: plant_name = {plant_name, plant_char};
            2: plant_set = plant_set * 10 + (plant_char - 8'd48);
            default: plant_word = {plant_word, plant_hex(plant_char)};
          endcase
      end
      plant_apply;
    end
  end

  // Write check. No write may land in the arrays of a way while eac_sram_fence_pkg marks it out of
  // service. The way is taken from the instance path (u_wayN.u_tag_ram or u_wayN.u_data_ram), so a
  // macro elsewhere, such as the park buffer, is never judged.
  string  fence_path;
  integer fence_way;
  integer fence_index;

  initial begin
    $sformat(fence_path, "%m");
    fence_way = -1;
    for (fence_index = 0; fence_index + 4 < fence_path.len(); fence_index = fence_index + 1)
      if (fence_path.substr(fence_index, fence_index + 2) == "way" && fence_path.getc(fence_index + 3) >= "0" &&
          fence_path.getc(fence_index + 3) <= "3" && (fence_path.substr(fence_index + 4, fence_index + 13) == ".u_tag_ram" ||
                                                      fence_path.substr(fence_index + 4, fence_index + 14) == ".u_data_ram"))
        fence_way = fence_path.getc(fence_index + 3) - 8'd48;
  end

  always @(posedge clk)
    if (ce_in === 1'b1 && we_in === 1'b1 && fence_way >= 0 && eac_sram_fence_pkg::fenced[fence_way]) begin
      eac_sram_fence_pkg::faults = eac_sram_fence_pkg::faults + 1;
      $display("ERROR: SRAM write check: %0s written at address %0d at %0.3f ns while way %0d is out of service",
               fence_path, addr_in, $realtime, fence_way);
    end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {34{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {34{1'bx}};
    end
  end
endmodule
