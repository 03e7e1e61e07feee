# Scheduler slice: sign-off settings that both power cases share
design = "designs/voqs_slice.json"

[files]
synth = "build/voqs_slice/1_synth.v"
def = "build/voqs_slice/12_finish.def"
gds = "build/voqs_slice/12_finish.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/voqs_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/voqs_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/voqs_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/voqs_slice_bist.sdc"]

# Port budgets: each side of the slice boundary gets 40% of the period and
# the wire 20%, so 60% lies outside the slice's pins
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.5106]
output_ns = [0.0, 0.5106]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops and their chains come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

# Reserved and test-only inputs that the slice does not read
[[allow]]
what = "unread_input"
names = ["backlog_data[0]", "backlog_data[1]", "backlog_data[2]", "backlog_data[3]", "backlog_data[4]", "backlog_data[5]", "backlog_data[6]", "backlog_data[7]", "backlog_data[8]", "backlog_data[9]", "backlog_data[10]", "backlog_data[11]", "backlog_data[12]", "backlog_data[13]", "backlog_data[14]", "backlog_data[15]", "backlog_data[16]", "backlog_data[17]", "backlog_data[18]", "backlog_data[32]", "backlog_data[33]", "backlog_data[34]", "backlog_data[35]", "backlog_data[36]", "backlog_data[37]", "backlog_data[38]", "backlog_data[39]", "backlog_data[40]", "backlog_data[41]", "backlog_data[42]", "backlog_data[43]", "backlog_data[44]", "backlog_data[45]", "backlog_data[46]", "backlog_data[47]", "backlog_data[48]", "backlog_data[49]", "backlog_data[50]", "backlog_data[64]", "backlog_data[65]", "backlog_data[66]", "backlog_data[67]", "backlog_data[68]", "backlog_data[69]", "backlog_data[70]", "backlog_data[71]", "backlog_data[72]", "backlog_data[73]", "backlog_data[74]", "backlog_data[75]", "backlog_data[76]", "backlog_data[77]", "backlog_data[78]", "backlog_data[79]", "backlog_data[80]", "backlog_data[81]", "backlog_data[82]", "backlog_data[96]", "backlog_data[97]", "backlog_data[98]", "backlog_data[99]", "backlog_data[100]", "backlog_data[101]", "backlog_data[102]", "backlog_data[103]", "backlog_data[104]", "backlog_data[105]", "backlog_data[106]", "backlog_data[107]", "backlog_data[108]", "backlog_data[109]", "backlog_data[110]", "backlog_data[111]", "backlog_data[112]", "backlog_data[113]", "backlog_data[114]"]
reason = "bits 18 to 0 of every backlog update are reserved and ignored by the specification"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "bits 30 to 24 of a RATE write are reserved and read as zero"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock muxes sit in the top's test controller, so the slice port only keeps the pin list equal to the top's test wiring"
