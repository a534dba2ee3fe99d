include = "signoff/bulkhead.limits.toml"
design = "design.json"

# A stage's database can stand in for the final one while work goes on: -D stage=3_place. Another flow
# folder, with its own final database and GDS, is read with -D flow=FOLDER.
[vars]
stage = "final"
flow = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

# The bench's own model wraps the kit's array model. It checks the idle cycles around every BIST_EN
# change at each macro, and holds one read bit stuck when test=mbist asks for it.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_macro_model.sv", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/jtag.sdc"]

[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# CORNERS
# The pad cells have no simulation model of their own: their Liberty gives one.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PADS
# Every output pad's Liberty limits (2.1 pF at 16 mA) lie below the board loads (10 pF on the LLR link,
# 5 pF on tdo), while its delay tables reach 10 to 15 pF, so the outside pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_llr_clk/pad", "u_pad_llr_valid/pad", "u_pad_llr_sof/pad", "u_pad_llr_data_*/pad", "u_pad_tdo/pad"]
reason = "the pad's capacitance limit lies below the board load (the specification's 10 pF on the LLR link, 5 pF on tdo), which its delay tables cover"

# PIN TIMING AT THE LINKS
[[timing.offset]]
name = ["u_core.u_link.capture_*"]
reason = "the tag link's capture registers sit at their pads on a branch of two buffers below the tag_clk pad, so that the link's 0.8 ns hold margin holds against the tag_clk pin; the rest of tag_clk is balanced later"

[[timing.offset]]
name = ["u_core.u_llr_tx.llr_*", "u_core.u_llr_tx.llr_data*"]
reason = "the LLR output registers and the llr_clk divider sit beside the east pads and are timed against the forwarded llr_clk at its pin, not against the mean core_clk arrival"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops replace the flip-flops after synthesis and their chains are stitched in the layout"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link.drop_gray", "u_core.u_link.link_open", "u_core.u_link.read_gray", "u_core.u_link.write_gray", "u_core.u_mbist.done", "u_core.u_mbist.u_req_sync.q", "u_core.u_regs.reg_ack", "u_core.u_tap.mbist_req", "u_core.u_tap.reg_req"]
reason = "the link FIFO's pointers and drop count cross in Gray code; the TAP's requests, acknowledges and the MBIST status are levels or toggles held until the other side answers; each bit passes a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "jtag"]
reason = "rst_n asserts asynchronously and is released through the reset synchronizers of core_clk and tag_clk"

[[crossing]]
scheme = "reset"
from = ["u_core.u_link.link_alive"]
reason = "the write side's alive flag reaches the core side only through its synchronizer, whose output clears the read side"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail", "u_core.u_mbist.fail_map"]
to = ["u_core.u_tap.status_tck"]
reason = "the MBIST result is held from the end of the run, and the TAP captures it only after the synchronized done flag has risen"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.reg_hold"]
to = ["u_core.u_tap.hold_tck"]
reason = "the register value is held until the next request, and the TAP captures it only after the synchronized acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tap.reg_addr"]
to = ["u_core.u_regs.reg_hold"]
reason = "the TAP loads the register address and toggles the request at the same Update-DR edge, and the request passes a two-flop synchronizer, so the core samples the address at least one core_clk period after it changed, and the 8.68 ns bound of the constraints keeps the address path inside that period"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link.g_entry[*].word"]
to = ["u_core.u_link.cfg_addr", "u_core.u_link.cfg_data", "u_core.u_link.word_kind"]
reason = "an entry is written at the same tag_clk edge as the write pointer that covers it, and the pointer passes a two-flop synchronizer, so the read side takes the word at least one core_clk period after it changed, and the 8.68 ns bound of the constraints keeps the word path inside that period"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously and is released only while tms holds the TAP in Test-Logic-Reset (IEEE 1149.1), so no TAP register changes at the release; the bench's reset runs release it so"

# DRC
# The kit's extra (maximal) rules are left out, as a release run of over 10,000 cells leaves them out: on
# this die their front-end part ran flat on one thread for over 108 minutes without ending (run 007).
[decks]
extra_rules = false
