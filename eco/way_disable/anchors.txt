# Ports of the WAY_DISABLE patch and the nets of the base that they take.
# A register is named as in the RTL, and the ECO finds its flop by that name.
#   net    the port reads the net on the pin (QN pins give the inverse)
#   repin  the pin leaves its net for the port, and the old net feeds the
#          port in the last column
#   split  every load of the net on the pin moves to the port, scan inputs
#          aside, and the old net feeds the port in the last column
# Registers of the patch, as named in the product's RTL
register mask_q      u_csr.g_way_disable.mask_q
register active_q    u_csr.g_way_disable.active_q

rst_n            net    u_core_reset.stage3_q          QN
request_n        net    u_csr.u_request_sync.stage2_q  QN
busy_n           net    u_csr.busy_q                   QN
up_n             net    u_ingress.init_done            QN
write_n          net    u_csr.write_q                  QN
address_n[15]    net    u_csr.address_q[15]            QN
address_n[14]    net    u_csr.address_q[14]            QN
address_n[13]    net    u_csr.address_q[13]            QN
address_n[12]    net    u_csr.address_q[12]            QN
address_n[11]    net    u_csr.address_q[11]            QN
address_n[10]    net    u_csr.address_q[10]            QN
address_n[9]     net    u_csr.address_q[9]             QN
address_n[8]     net    u_csr.address_q[8]             QN
address_n[7]     net    u_csr.address_q[7]             QN
address_n[6]     net    u_csr.address_q[6]             QN
address_n[5]     net    u_csr.address_q[5]             QN
address_n[4]     net    u_csr.address_q[4]             QN
address_n[3]     net    u_csr.address_q[3]             QN
address_n[2]     net    u_csr.address_q[2]             QN
address_n[1]     net    u_csr.address_q[1]             QN
address_n[0]     net    u_csr.address_q[0]             QN
write_data_n[0]  net    u_csr.write_data_q[0]          QN
write_data_n[1]  net    u_csr.write_data_q[1]          QN
write_data_n[2]  net    u_csr.write_data_q[2]          QN
write_data_n[3]  net    u_csr.write_data_q[3]          QN
flush_req_n      net    u_csr.flush_req                QN
sweep_active_n   net    u_ingress.sweep_active         QN
lookup_open_n    net    u_ingress.lookup_open          QN
port_valid_n     net    u_ingress.port_valid           QN
host_wait_n[0]   net    u_ingress.host_wait[0]         QN
host_wait_n[1]   net    u_ingress.host_wait[1]         QN
s2_kind_n[0]     net    u_ingress.s2_kind[0]           QN
s2_kind_n[1]     net    u_ingress.s2_kind[1]           QN
s2_kind_n[2]     net    u_ingress.s2_kind[2]           QN
s3_kind_n[0]     net    u_ingress.s3_kind[0]           QN
s3_kind_n[1]     net    u_ingress.s3_kind[1]           QN
s3_kind_n[2]     net    u_ingress.s3_kind[2]           QN
acknowledge_n    net    u_csr.acknowledge_q            QN
inject_tag_n     net    u_csr.inject_tag               QN
inject_data_n    net    u_csr.inject_data              QN
flush_req_d      repin  u_csr.flush_req                D           flush_req_d_old
acknowledge_d    repin  u_csr.acknowledge_q            D           acknowledge_d_old
inject_tag_d     repin  u_csr.inject_tag               D           inject_tag_d_old
inject_data_d    repin  u_csr.inject_data              D           inject_data_d_old
read_data_d[0]   repin  u_csr.read_data_q[0]           D           read_data_d_old[0]
read_data_d[1]   repin  u_csr.read_data_q[1]           D           read_data_d_old[1]
read_data_d[2]   repin  u_csr.read_data_q[2]           D           read_data_d_old[2]
read_data_d[3]   repin  u_csr.read_data_q[3]           D           read_data_d_old[3]
plru_d[0]        repin  u_resolve.plru_q[0]            D           plru_d_old[0]
plru_d[1]        repin  u_resolve.plru_q[1]            D           plru_d_old[1]
plru_d[2]        repin  u_resolve.plru_q[2]            D           plru_d_old[2]
tag_valid_on[0]  split  u_way0.u_tag_ram.u_macro       rd_out[28]  tag_valid[0]
tag_valid_on[1]  split  u_way1.u_tag_ram.u_macro       rd_out[28]  tag_valid[1]
tag_valid_on[2]  split  u_way2.u_tag_ram.u_macro       rd_out[28]  tag_valid[2]
tag_valid_on[3]  split  u_way3.u_tag_ram.u_macro       rd_out[28]  tag_valid[3]
taken_n[0]       split  u_resolve.valid_q[0]           QN          valid_n[0]
taken_n[1]       split  u_resolve.valid_q[1]           QN          valid_n[1]
taken_n[2]       split  u_resolve.valid_q[2]           QN          valid_n[2]
taken_n[3]       split  u_resolve.valid_q[3]           QN          valid_n[3]
tag_we[0]        repin  u_way0.u_tag_ram.u_macro       we_in       tag_we_old[0]
tag_we[1]        repin  u_way1.u_tag_ram.u_macro       we_in       tag_we_old[1]
tag_we[2]        repin  u_way2.u_tag_ram.u_macro       we_in       tag_we_old[2]
tag_we[3]        repin  u_way3.u_tag_ram.u_macro       we_in       tag_we_old[3]
data_we[0]       repin  u_way0.u_data_ram.u_macro      we_in       data_we_old[0]
data_we[1]       repin  u_way1.u_data_ram.u_macro      we_in       data_we_old[1]
data_we[2]       repin  u_way2.u_data_ram.u_macro      we_in       data_we_old[2]
data_we[3]       repin  u_way3.u_data_ram.u_macro      we_in       data_we_old[3]
