// Ways that the testbench knows to be out of service, for the write check of the SRAM models
package eac_sram_fence_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // Bit i is set only while way i is certainly out of service. Benches that never set it get no check.
  bit [3:0] fenced = 4'b0000;

  // Writes that landed in a fenced way
  int faults = 0;

endpackage
