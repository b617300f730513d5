# Shared by every configuration: one layout, signed off at each grade's functional period, and
# release 3.1's ECO of it.
patience = 4

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL has the scan ports with outputs tied low"

# PORT BUDGETS BEYOND THE LOCKED ONES
# Scan ports have 40% of their clock's period each way (specification, Modes).
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# In the shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "tref_*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every beat alone, so burst type, protection and NONSEQ against SEQ change nothing (interface, AHB-Lite slave)"

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_sample_n"]
to = ["u_rst_sample_sync.u_sync.q", "u_rst_sample_sync.u_sync.sync_stage_q"]
reason = "the sample reset pin, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fabric_n"]
to = ["u_rst_fabric_sync.u_sync.q", "u_rst_fabric_sync.u_sync.sync_stage_q"]
reason = "the fabric reset pin, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_rst_fabric_sync.u_sync.q", "u_rst_sample_sync.u_sync.q"]
reason = "each domain's synchronized reset, asserted asynchronously in its own domain and passed to the other through a two-stage btx_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_cdc.ack_toggle_q", "u_desc_cdc.event_count_q", "u_desc_cdc.event_gray_q", "u_desc_cdc.pop_gray_q", "u_desc_cdc.request_toggle_q", "u_desc_cdc.status_q", "u_desc_cdc.write_gray_q"]
reason = "request and acknowledge toggles, Gray write, pop and event counts, and status levels, each through btx_sync (specification, Crossings)"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.gen_stage[*].word_q"]
to = ["u_desc_queue.u_desc_sram.din_q"]
reason = "the staged descriptor is held until the push is acknowledged and written word by word on the synchronized request event"

[[crossing]]
scheme = "qualified"
from = ["u_desc_cdc.request_kind_q", "u_desc_cdc.request_command_q"]
to = ["u_desc_cdc.handle_kind_q", "u_desc_cdc.handle_command_q"]
reason = "the request's kind and command are held with the toggle and captured on its synchronized event"

[[crossing]]
scheme = "qualified"
from = ["u_desc_cdc.result_ok_q", "u_desc_cdc.snapshot_held_q", "u_desc_cdc.tag_held_q"]
to = ["u_desc_cdc.ack_ok_q", "u_desc_cdc.snapshot", "u_desc_cdc.last_tag"]
reason = "the push result and time snapshot are held until the next request and captured on the synchronized acknowledge; the tag is held and captured on the started count's change"
