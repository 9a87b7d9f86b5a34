include = ["signoff/dsb_top.limits.toml", "signoff/dsb_top.sources.toml"]
design = "designs/dsb_top.json"

[files]
synth = "build/synth/dsb_top/dsb_top.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

# INTERFACE OF RELEASE 1.2
# The 1.2 GHz grade is a new layout of the same block, and a chip must take
# either grade unchanged, so the ports, their pin shapes and places, the pin
# order and the outline stay release 1.2's. The start is release 1.2's routed
# top cut down to its die, rows and pins by flow/top/cut_start.py, with the
# four slices' places, since the check reads the start as a netlist and fails
# on one without a cell; none of the kept items judges them.
[frozen]
start = "signoff/start/dsb_top_release_1.2.def"
keep = ["ports", "pins", "pin_order", "outline"]

# FUNCTIONAL PERIOD
# Release 1.3 is the 1.2 GHz grade: the locked limits allow up to 909 ps, and
# this goal holds the functional clock at 833 ps.
[[goal]]
figure = "period_ns"
max = 0.833

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dsb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dsb_top.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "dsb_slice"
lef = "build/slice/dsb_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/slice/dsb_slice_ss.lib", typical = "build/slice/dsb_slice_tt.lib", fast = "build/slice/dsb_slice_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["tok_data[18]", "tok_data[19]", "tok_data[20]", "tok_data[21]", "tok_data[22]", "tok_data[23]",
  "tok_data[24]", "tok_data[25]", "tok_data[26]", "tok_data[27]", "tok_data[28]", "tok_data[29]",
  "tok_data[30]", "tok_data[31]", "tok_data[50]", "tok_data[51]", "tok_data[52]", "tok_data[53]",
  "tok_data[54]", "tok_data[55]", "tok_data[56]", "tok_data[57]", "tok_data[58]", "tok_data[59]",
  "tok_data[60]", "tok_data[61]", "tok_data[62]", "tok_data[63]", "tok_data[82]", "tok_data[83]",
  "tok_data[84]", "tok_data[85]", "tok_data[86]", "tok_data[87]", "tok_data[88]", "tok_data[89]",
  "tok_data[90]", "tok_data[91]", "tok_data[92]", "tok_data[93]", "tok_data[94]", "tok_data[95]",
  "tok_data[114]", "tok_data[115]", "tok_data[116]", "tok_data[117]", "tok_data[118]", "tok_data[119]",
  "tok_data[120]", "tok_data[121]", "tok_data[122]", "tok_data[123]", "tok_data[124]", "tok_data[125]",
  "tok_data[126]", "tok_data[127]", "tok_data[146]", "tok_data[147]", "tok_data[148]", "tok_data[149]",
  "tok_data[150]", "tok_data[151]", "tok_data[152]", "tok_data[153]", "tok_data[154]", "tok_data[155]",
  "tok_data[156]", "tok_data[157]", "tok_data[158]", "tok_data[159]", "tok_data[178]", "tok_data[179]",
  "tok_data[180]", "tok_data[181]", "tok_data[182]", "tok_data[183]", "tok_data[184]", "tok_data[185]",
  "tok_data[186]", "tok_data[187]", "tok_data[188]", "tok_data[189]", "tok_data[190]", "tok_data[191]",
  "tok_data[210]", "tok_data[211]", "tok_data[212]", "tok_data[213]", "tok_data[214]", "tok_data[215]",
  "tok_data[216]", "tok_data[217]", "tok_data[218]", "tok_data[219]", "tok_data[220]", "tok_data[221]",
  "tok_data[222]", "tok_data[223]", "tok_data[242]", "tok_data[243]", "tok_data[244]", "tok_data[245]",
  "tok_data[246]", "tok_data[247]", "tok_data[248]", "tok_data[249]", "tok_data[250]", "tok_data[251]",
  "tok_data[252]", "tok_data[253]", "tok_data[254]", "tok_data[255]", "tok_data[274]", "tok_data[275]",
  "tok_data[276]", "tok_data[277]", "tok_data[278]", "tok_data[279]", "tok_data[280]", "tok_data[281]",
  "tok_data[282]", "tok_data[283]", "tok_data[284]", "tok_data[285]", "tok_data[286]", "tok_data[287]",
  "tok_data[306]", "tok_data[307]", "tok_data[308]", "tok_data[309]", "tok_data[310]", "tok_data[311]",
  "tok_data[312]", "tok_data[313]", "tok_data[314]", "tok_data[315]", "tok_data[316]", "tok_data[317]",
  "tok_data[318]", "tok_data[319]", "tok_data[338]", "tok_data[339]", "tok_data[340]", "tok_data[341]",
  "tok_data[342]", "tok_data[343]", "tok_data[344]", "tok_data[345]", "tok_data[346]", "tok_data[347]",
  "tok_data[348]", "tok_data[349]", "tok_data[350]", "tok_data[351]", "tok_data[370]", "tok_data[371]",
  "tok_data[372]", "tok_data[373]", "tok_data[374]", "tok_data[375]", "tok_data[376]", "tok_data[377]",
  "tok_data[378]", "tok_data[379]", "tok_data[380]", "tok_data[381]", "tok_data[382]", "tok_data[383]",
  "tok_data[402]", "tok_data[403]", "tok_data[404]", "tok_data[405]", "tok_data[406]", "tok_data[407]",
  "tok_data[408]", "tok_data[409]", "tok_data[410]", "tok_data[411]", "tok_data[412]", "tok_data[413]",
  "tok_data[414]", "tok_data[415]", "tok_data[434]", "tok_data[435]", "tok_data[436]", "tok_data[437]",
  "tok_data[438]", "tok_data[439]", "tok_data[440]", "tok_data[441]", "tok_data[442]", "tok_data[443]",
  "tok_data[444]", "tok_data[445]", "tok_data[446]", "tok_data[447]", "tok_data[466]", "tok_data[467]",
  "tok_data[468]", "tok_data[469]", "tok_data[470]", "tok_data[471]", "tok_data[472]", "tok_data[473]",
  "tok_data[474]", "tok_data[475]", "tok_data[476]", "tok_data[477]", "tok_data[478]", "tok_data[479]",
  "tok_data[498]", "tok_data[499]", "tok_data[500]", "tok_data[501]", "tok_data[502]", "tok_data[503]",
  "tok_data[504]", "tok_data[505]", "tok_data[506]", "tok_data[507]", "tok_data[508]", "tok_data[509]",
  "tok_data[510]", "tok_data[511]"]
reason = "token bits 31 to 18 are reserved and ignored by the specification"

[[allow]]
what = "constant_output"
names = ["iss_data[124]", "iss_data[127]", "iss_data[252]", "iss_data[255]", "iss_data[380]",
  "iss_data[383]", "iss_data[508]", "iss_data[511]", "iss_data[636]", "iss_data[639]", "iss_data[764]",
  "iss_data[767]", "iss_data[892]", "iss_data[895]", "iss_data[1020]", "iss_data[1023]"]
reason = "the kind bit of an issued descriptor is 0 and bit 124 is the issue port's own number"

# GENERATED FILES
[[rebuilt]]
built = "build/top/dsb_top.sources.toml"
committed = "signoff/dsb_top.sources.toml"
