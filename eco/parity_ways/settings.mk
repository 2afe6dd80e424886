# Settings of the metal-only ECO of the parity way log (flow/eco.mk)

# Longest branch from the wiring of a base net to a new load, in um. The
# register block has one OAI21 and one AOI21 per group, so at 20 um the
# 1.0 GHz grade has no mapping for the log's next-state logic.
ECO_TAP_REACH := 25
# At 1.0 GHz 25 um split three OAI21 and two AOI21 into three gates each,
# which lengthened the log's clear path past the cycle
ECO_TAP_REACH_churn_eac_1ghz := 30

# Spares that the mapping leaves alone: freed input pins under their group's
# tie wiring, which stays for the other inputs, so that the router finds no
# way in (DRT-0074), or a stub whose removal leaves a line end too near a
# neighbour (spare_g03_aoi21_1 at 1.0 GHz) or a dead end of tie wiring
# (spare_g01_inv_1 and _2 and spare_g04_flop_2 at 1.0 GHz)
ECO_AVOID_churn_eac      := spare_g04_nand2_1 spare_g22_oai21_1
ECO_AVOID_churn_eac_1ghz := spare_g22_oai21_1 spare_g03_aoi21_1 spare_g01_inv_1 spare_g01_inv_2 spare_g04_flop_2

# Tap points (net:x:y, um) where a branch met another net's line end and
# the router left a marker
ECO_AVOID_TAP_churn_eac      := _10856_:119.33:94.48
ECO_AVOID_TAP_churn_eac_1ghz := _16775_:131.14:110.12 net1666:137.51:117.04 net1666:136.94:117.04

# Further mapping options of a grade. At 1.0 GHz the flops went to the
# lookup decode and their next-state logic crossed the die, so they are
# held at the register block, and a long net takes only a buffer nearby.
# The four loads on init_done's weak scan flop made a base path to
# u_ingress.sweep_set miss setup by 28 ps, so one spare buffer takes them.
ECO_MAP_OPTIONS_churn_eac      :=
ECO_MAP_OPTIONS_churn_eac_1ghz := --flops-at-outputs --buffer-reach 15 --buffer-port core_up_n

# Hold repair takes a free spare delay cell within this reach (um) of the
# pin that misses hold at FF, and repairs nothing under this slack (ps)
ECO_HOLD_REACH  := 25
ECO_HOLD_MARGIN := 0
