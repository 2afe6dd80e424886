# Functional constraints with a heavy load on one SRAM's clock net
source constraints/func.sdc

# A net load takes the place of the extracted wire, so the buffer behind
# the way 0 tag RAM's clock gate drives 200 fF and the pin's slew passes 60 ps.
set_load 200 [get_nets -of_objects [get_pins [design_prefix]u_way0.u_tag_ram.u_macro/clk]]
