include = "signoff/nbrx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/nbrx/base/1_2_yosys.v"
odb = "build/flow/results/asap7/nbrx/base/6_final.odb"
gds = "build/flow/results/asap7/nbrx/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after placement; functional mode holds scan_en and test_mode low"

[[retimed]]
registers = ["u_corr.head", "u_corr.g_head[0].pointer", "u_corr.g_head[1].pointer", "u_corr.g_head[2].pointer", "u_corr.g_head[3].pointer"]
reason = "synthesis merges the correlator's head pointer into one of its four kept copies, which always hold the same value, and that copy takes over its loads"

# constant outputs and unread inputs that the interface defines
[[allow]]
what = "constant_output"
names = ["epoch_data[54]", "epoch_data[55]"]
reason = "bits 55:54 of the epoch word are zero by the specification's epoch word format"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words, and the interface ignores address bits 1:0"

# clock-domain crossings
[[crossing]]
scheme = "static"
from = ["u_*"]
to = ["scan_out"]
reason = "scan_out is read by the tester only in shift, when each chain's last register runs on scan_clk; the chain ends move with each stitching"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.nb_req", "u_apb.uwb_req", "u_apb.u_nb.ack", "u_apb.u_uwb.ack", "u_evx.req", "u_evx.ack"]
reason = "request and acknowledge toggles of the register and event handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_nbtime.nb_gray", "u_nbtime.nb_time[31]"]
reason = "the NB timebase crosses in Gray code; synthesis merged the Gray count's top bit with the binary count's, which it equals"

[[crossing]]
scheme = "synchroniser"
from = ["u_occ_nb.scan_open", "u_occ_uwb.scan_open"]
reason = "each OCC's scan-gate state enters its PLL domain through a two-stage synchronizer, inverted in front of the first stage"

[[crossing]]
scheme = "reset"
from = ["rst_nb_n", "rst_uwb_n", "presetn"]
reason = "each reset port reaches every domain only through that domain's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.nb_hold_word", "u_apb.nb_hold_wdata", "u_apb.nb_hold_write", "u_apb.uwb_hold_word", "u_apb.uwb_hold_wdata", "u_apb.uwb_hold_write", "u_apb.uwb_hold_low"]
reason = "APB address, data and direction, and for the UWB crossing a copy of the held session low word, are held in the pclk domain, one set per crossing, loaded only at the pclk edge that toggles that crossing's request, and taken by the NB or UWB domain only after its synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_nb.rdata", "u_apb.u_uwb.rdata"]
reason = "read data is held in the NB or UWB domain and taken into prdata only after the synchronized acknowledge toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_evx.hold_stamp", "u_evx.hold_chan", "u_evx.hold_bin"]
reason = "a decision record is held in the NB domain and taken by the UWB domain only after the synchronized request toggle changes"

[[crossing]]
scheme = "static"
from = ["u_apb.occ_mask_nb", "u_apb.occ_mask_uwb"]
to = ["u_occ_nb.pll_open", "u_occ_uwb.pll_open"]
reason = "the pulse masks are loaded by shift or by APB before a capture window and do not change while an OCC counts its pulses"

[[crossing]]
scheme = "static"
from = ["dfe_i", "dfe_q", "dfe_strobe", "frame_ready", "uwb_time", "epoch_ready"]
modes = ["shift"]
reason = "the tester holds the functional inputs through shift, and every register takes its scan input"

[[crossing]]
scheme = "static"
from = ["paddr", "psel", "penable", "pwrite", "pwdata"]
modes = ["shift", "capture"]
reason = "with test_mode high the pclk test multiplexer passes only scan_clk, and the tester holds the APB inputs"

[[crossing]]
scheme = "static"
from = ["u_apb.prdata", "u_apb.pready", "u_apb.pslverr"]
to = ["prdata", "pready", "pslverr"]
modes = ["shift", "capture"]
reason = "the tester does not read the APB outputs in scan test"

# the pin order handed to the chip integrator must be the final layout's, as make views rebuilds it
[[rebuilt]]
committed = "flow/pin_order.csv"
built = "build/flow/views/pin_order.csv"
