# hresetn is sampled on hclk like the bus it resets
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_pct = [0, 55]

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.link_req"]
reason = "channel request from the fabric side, synchronized in u_link.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_link.link_ack"]
reason = "channel acknowledge from the compute side, synchronized in u_ahb.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_sync.u_cell.u_second"]
modes = ["func"]
reason = "copy of the compute reset, synchronized in u_ahb.u_core_rst_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.link_write", "u_ahb.link_addr", "u_ahb.link_size", "u_ahb.link_wdata"]
reason = "request words held from the request until the acknowledge, copied once when the synchronized request is first seen"

[[crossing]]
scheme = "qualified"
from = ["u_link.link_rdata", "u_link.link_error"]
reason = "read word and response held from the acknowledge until the request falls, copied once when the synchronized acknowledge is first seen"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous compute reset, released through u_rst_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizer, so the tester drives rst_n as a shift-clock input"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from IDLE and BUSY, and a subordinate takes SEQ like NONSEQ"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no register of the map is wider than 24 bits, and reserved bits ignore writes"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the rtl ties scan_out low"
