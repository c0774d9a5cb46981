include = "signoff/ddc_top.limits.toml"
design = "designs/ddc_top_eco.json"
patience = 3

# The kit's extra rules are left out, as a release of over 10,000 cells leaves them out; with them the
# deck's time grows past an hour on a die of this size (the command prints this on every run).
[decks]
extra_rules = false
density = true

[files]
synth = "build/eco/ddc_top/1_synth.v"
odb = "build/eco/ddc_top/final.odb"
gds = "build/eco/ddc_top/final.gds"

# Release 1.1's routed top is frozen but for the change: the ECO adds cells by query, takes out the register port's
# old record and routes incrementally, and the clock tree, placement and routing changes are held to the bounds
# below (derived in runs/eco_reg_port.rst).
[frozen]
start = "build/ddc_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["u_reg_port.reset_last$_DFF_P_", "u_reg_port.reset_last$_DFF_P__13156", "u_reg_port.low_seen$_DFF_P__13123", "_14248_", "_14252_", "_14253_", "_14254_", "hold17667"]
reason = "the register port's old record of reg_req low: the flip-flop reset_last, the ties of reset_last and low_seen, the in_reset gate, the three gates of low_seen's old next state and a hold delay cell that fed them, all left without a load by the new record"

# The script places 101 cells by query: for OVERRANGE the eight flip-flops, 32 gates of their set, clear, next value
# and read leg, 7 of the address decode and selects, 36 taps and 3 tree buffers; for the register port's record
# five flip-flops, a tie, five gates, a delay cell and 2 tree buffers (reset and scan enable); for the refusal bit one
# gate. Sizing, repair and antenna diodes may add at most half as many again. It removes the 8 cells of the old record
# and no other, and resizes or moves no released cell. The script routes again the nets on its new cells and on the
# removed ones, and the router may move as many neighbours aside.
[[goal]]
figure = "cells_added"
max = 151

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 382

[[mode]]
name = "func"
sdc = ["flow/sdc/ddc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ddc_top_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ddc_channel"
lef = "build/ddc_channel/11_abstract.lef"
gds = "build/ddc_channel/final.gds"
lib = { slow = "build/ddc_channel/11_abstract_slow.lib", typical = "build/ddc_channel/11_abstract_typ.lib", fast = "build/ddc_channel/11_abstract_fast.lib" }

# In shift the functional ports keep their func budgets against scan_clk, so that no endpoint is left untimed there.
[[timing.port]]
name = "adc*"
modes = ["shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "acq_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# In shift the tester drives both reset pins like scan_in, against scan_clk (test_mode bypasses the reset
# synchronizers).
[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 8.0]

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin reaches its own domain's flip-flops only at their asynchronous reset pins, through ddc_reset_sync, and the other domain only at the first stage of one ddc_sync (u_reg_port.u_sample_alive in clk_reg, u_reg_port.u_reg_alive in clk_sample); no other flip-flop takes either reset as data"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every register's reset directly and holds it inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_held"]
reason = "the register request, held high from capture until reg_ack, enters clk_sample through u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_sample", "u_reg_port.sample_open"]
reason = "the acknowledge and the open flag of the sample half enter clk_reg through u_ack_sync and u_open_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
reason = "loaded in clk_reg only while req_held is low, and taken into clk_sample only by take_request, which follows from u_req_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_held"]
reason = "loaded in clk_sample before ack_sample rises, and taken into reg_rdata only when u_ack_sync shows the acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_channel*.scan_in"]
modes = ["func"]
reason = "scan_en is held at 0 in the functional mode, so a channel's scan_in pin reaches only the unselected input of the multiplexer of its chain's first scan flop; the channel's timing view keeps that flop's setup arc, and the top's SDC bounds the port by set_max_delay 8.333. In shift mode the ports are timed against the test clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the lockup latches between the clk_reg and clk_sample parts of the top's two chains are added in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "sg13g2_dllrq_1 lockup latches where a top chain passes from the clk_reg tree to the clk_sample tree"

# Supplies enter at both ends of every TopMetal2 strap on the west and east edges (flow/scripts/power_sources.py
# prints these from the layout).
[power]
sources.VDD = [["TopMetal2", 5.00, 35.34], ["TopMetal2", 5324.44, 35.34], ["TopMetal2", 5.00, 135.34], ["TopMetal2", 5324.44, 135.34], ["TopMetal2", 5.00, 235.34], ["TopMetal2", 5324.44, 235.34], ["TopMetal2", 5.00, 335.34], ["TopMetal2", 5324.44, 335.34], ["TopMetal2", 5.00, 435.34], ["TopMetal2", 5324.44, 435.34], ["TopMetal2", 5.00, 535.34], ["TopMetal2", 5324.44, 535.34], ["TopMetal2", 5.00, 635.34], ["TopMetal2", 5324.44, 635.34], ["TopMetal2", 5.00, 735.34], ["TopMetal2", 5324.44, 735.34], ["TopMetal2", 5.00, 835.34], ["TopMetal2", 5324.44, 835.34], ["TopMetal2", 5.00, 935.34], ["TopMetal2", 5324.44, 935.34], ["TopMetal2", 5.00, 1035.34], ["TopMetal2", 5324.44, 1035.34], ["TopMetal2", 5.00, 1135.34], ["TopMetal2", 5324.44, 1135.34], ["TopMetal2", 5.00, 1235.34], ["TopMetal2", 5324.44, 1235.34], ["TopMetal2", 5.00, 1335.34], ["TopMetal2", 5324.44, 1335.34], ["TopMetal2", 5.00, 1435.34], ["TopMetal2", 5324.44, 1435.34], ["TopMetal2", 5.00, 1535.34], ["TopMetal2", 5324.44, 1535.34], ["TopMetal2", 5.00, 1635.34], ["TopMetal2", 5324.44, 1635.34], ["TopMetal2", 5.00, 1735.34], ["TopMetal2", 5324.44, 1735.34], ["TopMetal2", 5.00, 1835.34], ["TopMetal2", 5324.44, 1835.34], ["TopMetal2", 5.00, 1935.34], ["TopMetal2", 5324.44, 1935.34], ["TopMetal2", 5.00, 2035.34], ["TopMetal2", 5324.44, 2035.34], ["TopMetal2", 5.00, 2135.34], ["TopMetal2", 5324.44, 2135.34], ["TopMetal2", 5.00, 2235.34], ["TopMetal2", 5324.44, 2235.34], ["TopMetal2", 5.00, 2335.34], ["TopMetal2", 5324.44, 2335.34], ["TopMetal2", 5.00, 2435.34], ["TopMetal2", 5324.44, 2435.34], ["TopMetal2", 5.00, 2535.34], ["TopMetal2", 5324.44, 2535.34], ["TopMetal2", 5.00, 2635.34], ["TopMetal2", 5324.44, 2635.34]]
sources.VSS = [["TopMetal2", 5.00, 15.34], ["TopMetal2", 5324.44, 15.34], ["TopMetal2", 5.00, 115.34], ["TopMetal2", 5324.44, 115.34], ["TopMetal2", 5.00, 215.34], ["TopMetal2", 5324.44, 215.34], ["TopMetal2", 5.00, 315.34], ["TopMetal2", 5324.44, 315.34], ["TopMetal2", 5.00, 415.34], ["TopMetal2", 5324.44, 415.34], ["TopMetal2", 5.00, 515.34], ["TopMetal2", 5324.44, 515.34], ["TopMetal2", 5.00, 615.34], ["TopMetal2", 5324.44, 615.34], ["TopMetal2", 5.00, 715.34], ["TopMetal2", 5324.44, 715.34], ["TopMetal2", 5.00, 815.34], ["TopMetal2", 5324.44, 815.34], ["TopMetal2", 5.00, 915.34], ["TopMetal2", 5324.44, 915.34], ["TopMetal2", 5.00, 1015.34], ["TopMetal2", 5324.44, 1015.34], ["TopMetal2", 5.00, 1115.34], ["TopMetal2", 5324.44, 1115.34], ["TopMetal2", 5.00, 1215.34], ["TopMetal2", 5324.44, 1215.34], ["TopMetal2", 5.00, 1315.34], ["TopMetal2", 5324.44, 1315.34], ["TopMetal2", 5.00, 1415.34], ["TopMetal2", 5324.44, 1415.34], ["TopMetal2", 5.00, 1515.34], ["TopMetal2", 5324.44, 1515.34], ["TopMetal2", 5.00, 1615.34], ["TopMetal2", 5324.44, 1615.34], ["TopMetal2", 5.00, 1715.34], ["TopMetal2", 5324.44, 1715.34], ["TopMetal2", 5.00, 1815.34], ["TopMetal2", 5324.44, 1815.34], ["TopMetal2", 5.00, 1915.34], ["TopMetal2", 5324.44, 1915.34], ["TopMetal2", 5.00, 2015.34], ["TopMetal2", 5324.44, 2015.34], ["TopMetal2", 5.00, 2115.34], ["TopMetal2", 5324.44, 2115.34], ["TopMetal2", 5.00, 2215.34], ["TopMetal2", 5324.44, 2215.34], ["TopMetal2", 5.00, 2315.34], ["TopMetal2", 5324.44, 2315.34], ["TopMetal2", 5.00, 2415.34], ["TopMetal2", 5324.44, 2415.34], ["TopMetal2", 5.00, 2515.34], ["TopMetal2", 5324.44, 2515.34], ["TopMetal2", 5.00, 2615.34], ["TopMetal2", 5324.44, 2615.34]]
