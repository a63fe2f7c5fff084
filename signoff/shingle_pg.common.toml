# Settings that every revision shares: banks, scan, crossings, allowances, decks and supplies

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Scan chains are stitched in the layout; the RTL holds the ports with the
# outputs tied low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

# Crossings between the paint and ring domains
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_paint_reset.first_stage", "u_paint_reset.second_stage", "u_config_sync.u_paint_reset_sync.first_stage", "u_config_sync.u_paint_port_sync.first_stage"]
modes = ["func"]
reason = "the paint reset port enters its own synchronizer and two-flop copies in both domains for the both-resets clear"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.first_stage", "u_ring_reset.second_stage", "u_config_sync.u_ring_reset_sync.first_stage", "u_config_sync.u_ring_port_sync.first_stage"]
modes = ["func"]
reason = "the ring reset port enters its own synchronizer and a two-flop copy in the paint domain for the both-resets clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request", "u_config_sync.acknowledge", "u_config_sync.status_request", "u_config_sync.status_acknowledge"]
reason = "four-phase request and acknowledge of the apply and of the status snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.shadow"]
to = ["u_config_sync.cfg"]
reason = "the shadow holds still while the request is high; the paint side loads it after the synchronized request and eight settle cycles"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.snapshot_*"]
to = ["u_config_sync.status_*"]
reason = "the snapshot holds still while its request is high; the ring side copies it after the synchronized request"

# Ports that the function leaves fixed or unread
[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "every read is an INCR burst of 8-byte beats"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "span_data[36]", "span_data[37]", "span_data[38]", "span_data[39]", "span_data[40]", "span_data[41]", "span_data[42]", "span_data[43]", "span_data[44]", "span_data[45]", "span_data[46]", "span_data[47]", "span_data[48]", "span_data[49]", "span_data[50]", "span_data[51]", "span_data[52]", "span_data[53]", "span_data[54]", "span_data[55]", "span_data[56]", "span_data[57]", "span_data[58]", "span_data[59]", "span_data[60]", "span_data[61]", "span_data[62]", "span_data[63]"]
reason = "the tracker counts beats instead of reading RLAST, and span bits 63 to 36 are reserved"

# The kit's extra rules run on one core for hours at this size; a release leaves them out too.
[decks]
extra_rules = false
