# Ports of the PARITY_WAYS patch and the nets of the base that they take.
# A register is named as in the RTL, and the ECO finds its flop by that name.
#   net    the port reads the net on the pin (QN pins give the inverse)
#   repin  the pin leaves its net for the port, and the old net feeds the
#          port in the last column
#   func   the port reads a net that the base already has, found by its
#          function of registers (flow/eco_nets.py); with a cone given as
#          INSTANCE/PIN only nets in that pin's fan-in count
# Registers of the patch, as named in the patched RTL
register parity_ways  u_csr.parity_ways

core_up_n          net    u_ingress.init_done            QN
hit_n[0]           net    u_resolve.hit_q[0]             QN
hit_n[1]           net    u_resolve.hit_q[1]             QN
hit_n[2]           net    u_resolve.hit_q[2]             QN
hit_n[3]           net    u_resolve.hit_q[3]             QN
write_data_n[0]    net    u_csr.write_data_q[0]          QN
write_data_n[1]    net    u_csr.write_data_q[1]          QN
write_data_n[2]    net    u_csr.write_data_q[2]          QN
write_data_n[3]    net    u_csr.write_data_q[3]          QN
read_data_d[0]     repin  u_csr.read_data_q[0]           D           read_data_d_old[0]
read_data_d[1]     repin  u_csr.read_data_q[1]           D           read_data_d_old[1]
read_data_d[2]     repin  u_csr.read_data_q[2]           D           read_data_d_old[2]
read_data_d[3]     repin  u_csr.read_data_q[3]           D           read_data_d_old[3]

# The lookup qualifier is the decode inside ev_parity's cone, so that
# neither s3_kind nor the core reset tree takes a new load
lookup_n           func:u_csr.event_q[7]/D   ~(u_ingress.s3_kind[0] & ~u_ingress.s3_kind[1] & ~u_ingress.s3_kind[2])
hold[0]            func:u_csr.event_q[7]/D   u_resolve.hold_q[0]
hold[1]            func:u_csr.event_q[7]/D   u_resolve.hold_q[1]
hold[2]            func:u_csr.event_q[7]/D   u_resolve.hold_q[2]
hold[3]            func:u_csr.event_q[7]/D   u_resolve.hold_q[3]
access             func   u_csr.u_request_sync.stage2_q & ~u_csr.busy_q & u_ingress.init_done
write_start        func   u_csr.u_request_sync.stage2_q & ~u_csr.busy_q & u_ingress.init_done & u_csr.write_q
high_zero          func   ~u_csr.address_q[15] & ~u_csr.address_q[14] & ~u_csr.address_q[13] & ~u_csr.address_q[12] & ~u_csr.address_q[11] & ~u_csr.address_q[10] & ~u_csr.address_q[9] & ~u_csr.address_q[8]
middle_one         func   u_csr.address_q[4] & ~u_csr.address_q[7] & ~u_csr.address_q[6] & ~u_csr.address_q[5]
low_c              func   u_csr.address_q[3] & u_csr.address_q[2] & ~u_csr.address_q[1] & ~u_csr.address_q[0]
id_select_n        func   ~~(u_csr.address_q[15] | u_csr.address_q[14] | u_csr.address_q[13] | u_csr.address_q[12] | u_csr.address_q[11] | u_csr.address_q[10] | u_csr.address_q[9] | u_csr.address_q[8] | u_csr.address_q[7] | u_csr.address_q[6] | u_csr.address_q[5] | u_csr.address_q[4] | u_csr.address_q[3] | u_csr.address_q[2] | u_csr.address_q[1] | u_csr.address_q[0])
