include = "signoff/rake.limits.toml"
name = "rake_eco"
design = "eco/design.json"

[files]
# The patched RTL's synthesis, and the 1.0 layout after the ECO.
synth = "build/eco/flow/1_synth.v"
def = "build/eco/flow/7_final.def"
gds = "build/eco/flow/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode get the share that shift mode gives every port.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Branches that no input reaches.
[[coverage.exclude]]
module = "code_gen"
text = ["if (s == 15'h4000)"]
reason = "pn_step is called only on the zero state and the three states after it (15'h2000, 15'h5000 and 15'h2800 for I, 15'h2000, 15'h1000 and 15'h4800 for Q), never on 15'h4000, which pn_step4 handles through its markers"

[[coverage.exclude]]
module = "energy_pipe"
text = ["s3_forward ? sum_word[23:0] : read_energy"]
reason = "the forwarding arm needs two updates of one word taken two cycles apart, so a lane would have to dump again while its last dump still waits; a lane dumps at most once in 16 cycles (a 64-chip period), a bank takes the at most five dumps of one period within ten cycles, and the update pipeline pauses only for the early read of a split-period visit, whose lanes dump once, at its end"

[[coverage.exclude]]
module = "peak_sorter"
text = ["default:"]
reason = "the 3-bit state holds one of five codes from reset on and every transition leads to one of them"

[[coverage.exclude]]
module = "scheduler"
text = ["if (report_busy | (reserve_timer == 2'd3))"]
reason = "rpt_req moves the report engine out of IDLE at the edge at which the reservation enters RES_SENT, and the engine spends at least four cycles in SETTLE, so report_busy is high in the first RES_SENT cycle and the arm that waits is never taken"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["rpt_data[46]", "rpt_data[47]", "rpt_data[48]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[56]", "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "bits 63:46 of the report beat are zero, as the interface gives them"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hburst", "hprot", "hmastlock"]
reason = "the bridge ignores burst, protection and lock attributes and serves SEQ as NONSEQ, as the interface states"

# CLOCK-DOMAIN CROSSINGS

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in scan shift test_mode makes the core reset synchronizer transparent, so rst_n reaches every core flop; shift holds it inactive"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.bridge_req", "u_regs.core_ack", "u_regs.core_reset_flag"]
reason = "four-phase request and acknowledge and the core reset flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1"]
reason = "asynchronous core reset into its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.bridge_addr", "u_ahb_bridge.bridge_write", "u_ahb_bridge.bridge_wdata"]
reason = "held from before the request rises until the acknowledge falls, and taken once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_error"]
reason = "held from before the acknowledge rises until the request falls, and taken once the synchronized acknowledge is seen"

# ECO SIZE
# Bounds set from the patch before its sign-off run: 4,548 gates copied from the patched
# synthesis and up to 400 buffers of the timing repair added, the 2,573 gates of the replaced
# cones removed, no cell of the 1.0 layout moved or resized, and the touched nets rerouted with
# the neighbours that the router moves to fit them.

[[goal]]
figure = "cells_added"
max = 5200

[[goal]]
figure = "cells_removed"
max = 2573

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 11000

# ECO ON THE 1.0 LAYOUT
# The layout keeps the 1.0 ports, pins, outline and clock tree, and every 1.0 cell stays where
# it was. Excepted from placement are the gates of the replaced cones, which drive nothing after
# the patch and are removed. The fill is removed and placed again around the new cells, which
# the placement check does not count. The list is written by flow/eco_frozen.py from the ECO's
# list of removed cells (build/eco/flow/eco_removed.txt).

[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the gates of the replaced cones drive nothing after the patch and are removed"
except = [
    "_069750_",
    "_069811_",
    "_069812_",
    "_069815_",
    "_070136_",
    "_070164_",
    "_070503_",
    "_070796_",
    "_070797_",
    "_070798_",
    "_070799_",
    "_070800_",
    "_070801_",
    "_070802_",
    "_070803_",
    "_070804_",
    "_070805_",
    "_070806_",
    "_070807_",
    "_070808_",
    "_070809_",
    "_070810_",
    "_070811_",
    "_070812_",
    "_070813_",
    "_070814_",
    "_070815_",
    "_070816_",
    "_070817_",
    "_070818_",
    "_070819_",
    "_070820_",
    "_070821_",
    "_070822_",
    "_070823_",
    "_070824_",
    "_070825_",
    "_070826_",
    "_070827_",
    "_070828_",
    "_070829_",
    "_070830_",
    "_070831_",
    "_070832_",
    "_070833_",
    "_070845_",
    "_070846_",
    "_070847_",
    "_070848_",
    "_070849_",
    "_070941_",
    "_070942_",
    "_070943_",
    "_070944_",
    "_070945_",
    "_070946_",
    "_070947_",
    "_070948_",
    "_070949_",
    "_070950_",
    "_070954_",
    "_070967_",
    "_070968_",
    "_070969_",
    "_070970_",
    "_070971_",
    "_070972_",
    "_070973_",
    "_070974_",
    "_070975_",
    "_070976_",
    "_070977_",
    "_070978_",
    "_070979_",
    "_070980_",
    "_070981_",
    "_070982_",
    "_070983_",
    "_070984_",
    "_070985_",
    "_071124_",
    "_071125_",
    "_071126_",
    "_071127_",
    "_071128_",
    "_071129_",
    "_071130_",
    "_071131_",
    "_071132_",
    "_071133_",
    "_071158_",
    "_071159_",
    "_071160_",
    "_071161_",
    "_071162_",
    "_071163_",
    "_071164_",
    "_071165_",
    "_071166_",
    "_071167_",
    "_071168_",
    "_071169_",
    "_071170_",
    "_071171_",
    "_071190_",
    "_071191_",
    "_071192_",
    "_071193_",
    "_071194_",
    "_071195_",
    "_071196_",
    "_071197_",
    "_071198_",
    "_071199_",
    "_071200_",
    "_071201_",
    "_071202_",
    "_071203_",
    "_071204_",
    "_071205_",
    "_071206_",
    "_071207_",
    "_071208_",
    "_071209_",
    "_071210_",
    "_071211_",
    "_071212_",
    "_071213_",
    "_071214_",
    "_071215_",
    "_071216_",
    "_071217_",
    "_071366_",
    "_071367_",
    "_071368_",
    "_071369_",
    "_071370_",
    "_071458_",
    "_071459_",
    "_071467_",
    "_071469_",
    "_071470_",
    "_071471_",
    "_071472_",
    "_071475_",
    "_071476_",
    "_071477_",
    "_071478_",
    "_071479_",
    "_071480_",
    "_071482_",
    "_071483_",
    "_071484_",
    "_071487_",
    "_071488_",
    "_071550_",
    "_071559_",
    "_071561_",
    "_071562_",
    "_071583_",
    "_071586_",
    "_071591_",
    "_071592_",
    "_071593_",
    "_071597_",
    "_071622_",
    "_071623_",
    "_071624_",
    "_071625_",
    "_071626_",
    "_071628_",
    "_071792_",
    "_071848_",
    "_071849_",
    "_071850_",
    "_071851_",
    "_071852_",
    "_071853_",
    "_071854_",
    "_071855_",
    "_071856_",
    "_071857_",
    "_071858_",
    "_071859_",
    "_071860_",
    "_071861_",
    "_071862_",
    "_071863_",
    "_071864_",
    "_071867_",
    "_071868_",
    "_071869_",
    "_071870_",
    "_071871_",
    "_071872_",
    "_071873_",
    "_071874_",
    "_071875_",
    "_071876_",
    "_071877_",
    "_071878_",
    "_071879_",
    "_071880_",
    "_071881_",
    "_071882_",
    "_071883_",
    "_071884_",
    "_071885_",
    "_071886_",
    "_071887_",
    "_071888_",
    "_071889_",
    "_071890_",
    "_071891_",
    "_071892_",
    "_071893_",
    "_071894_",
    "_071895_",
    "_071896_",
    "_071897_",
    "_071898_",
    "_071899_",
    "_071900_",
    "_071901_",
    "_071902_",
    "_071903_",
    "_071904_",
    "_071905_",
    "_071906_",
    "_071907_",
    "_071908_",
    "_071909_",
    "_071910_",
    "_071911_",
    "_071912_",
    "_071913_",
    "_071914_",
    "_071915_",
    "_071916_",
    "_071917_",
    "_071924_",
    "_071925_",
    "_071926_",
    "_071927_",
    "_071946_",
    "_071950_",
    "_071951_",
    "_071952_",
    "_071953_",
    "_072014_",
    "_072015_",
    "_072016_",
    "_072017_",
    "_072018_",
    "_072019_",
    "_072020_",
    "_072021_",
    "_072022_",
    "_072023_",
    "_072024_",
    "_072025_",
    "_072026_",
    "_072027_",
    "_072028_",
    "_072029_",
    "_072030_",
    "_072031_",
    "_072032_",
    "_072033_",
    "_072034_",
    "_072035_",
    "_072036_",
    "_072037_",
    "_072038_",
    "_072039_",
    "_072040_",
    "_072041_",
    "_072042_",
    "_072043_",
    "_072044_",
    "_072045_",
    "_072046_",
    "_072047_",
    "_072048_",
    "_072049_",
    "_072050_",
    "_072051_",
    "_072052_",
    "_072053_",
    "_072054_",
    "_072055_",
    "_072056_",
    "_072057_",
    "_072058_",
    "_072059_",
    "_072060_",
    "_072061_",
    "_072062_",
    "_072063_",
    "_072064_",
    "_072065_",
    "_072066_",
    "_072067_",
    "_072068_",
    "_072069_",
    "_072070_",
    "_072071_",
    "_072072_",
    "_072073_",
    "_072074_",
    "_072075_",
    "_072076_",
    "_072077_",
    "_072078_",
    "_072079_",
    "_072080_",
    "_072081_",
    "_072082_",
    "_072083_",
    "_072084_",
    "_072085_",
    "_072086_",
    "_072087_",
    "_072088_",
    "_072089_",
    "_072090_",
    "_072091_",
    "_072092_",
    "_072212_",
    "_072307_",
    "_072985_",
    "_073247_",
    "_073270_",
    "_073340_",
    "_073341_",
    "_073343_",
    "_073344_",
    "_073345_",
    "_073346_",
    "_073347_",
    "_073348_",
    "_073349_",
    "_073350_",
    "_073351_",
    "_073352_",
    "_073637_",
    "_073638_",
    "_073639_",
    "_073640_",
    "_073641_",
    "_073642_",
    "_073643_",
    "_073644_",
    "_073645_",
    "_073646_",
    "_073647_",
    "_073648_",
    "_073649_",
    "_073650_",
    "_073651_",
    "_073652_",
    "_073653_",
    "_073654_",
    "_073655_",
    "_073656_",
    "_073657_",
    "_073658_",
    "_073659_",
    "_073660_",
    "_073967_",
    "_073992_",
    "_073993_",
    "_073994_",
    "_073996_",
    "_073997_",
    "_073998_",
    "_073999_",
    "_074000_",
    "_074001_",
    "_074002_",
    "_074768_",
    "_074769_",
    "_074770_",
    "_074771_",
    "_076184_",
    "_081674_",
    "_081677_",
    "_081680_",
    "_081690_",
    "_081691_",
    "_081719_",
    "_081720_",
    "_081721_",
    "_081722_",
    "_081723_",
    "_081724_",
    "_081725_",
    "_081726_",
    "_081727_",
    "_081728_",
    "_081729_",
    "_081730_",
    "_081731_",
    "_081732_",
    "_081733_",
    "_081734_",
    "_081735_",
    "_081736_",
    "_081737_",
    "_081738_",
    "_081739_",
    "_081740_",
    "_081741_",
    "_081742_",
    "_081743_",
    "_081744_",
    "_081745_",
    "_081746_",
    "_081747_",
    "_081748_",
    "_081749_",
    "_081750_",
    "_081751_",
    "_081752_",
    "_081753_",
    "_081754_",
    "_081755_",
    "_081756_",
    "_081757_",
    "_081758_",
    "_081759_",
    "_081760_",
    "_081761_",
    "_081762_",
    "_081763_",
    "_081764_",
    "_081765_",
    "_081766_",
    "_081767_",
    "_081768_",
    "_081769_",
    "_081770_",
    "_081771_",
    "_081772_",
    "_081773_",
    "_081774_",
    "_081775_",
    "_081776_",
    "_081777_",
    "_081778_",
    "_081779_",
    "_081780_",
    "_081781_",
    "_081782_",
    "_081785_",
    "_081786_",
    "_081787_",
    "_081788_",
    "_081789_",
    "_081790_",
    "_081791_",
    "_081792_",
    "_081793_",
    "_081794_",
    "_081795_",
    "_081796_",
    "_081797_",
    "_081798_",
    "_081799_",
    "_081800_",
    "_081801_",
    "_081802_",
    "_081803_",
    "_081804_",
    "_081805_",
    "_081806_",
    "_081807_",
    "_081808_",
    "_081809_",
    "_081810_",
    "_081811_",
    "_081812_",
    "_081813_",
    "_081814_",
    "_081815_",
    "_081816_",
    "_081817_",
    "_081818_",
    "_081819_",
    "_081820_",
    "_081821_",
    "_081822_",
    "_081823_",
    "_081824_",
    "_081825_",
    "_081826_",
    "_081827_",
    "_081828_",
    "_081829_",
    "_081830_",
    "_081831_",
    "_081832_",
    "_081833_",
    "_081834_",
    "_081835_",
    "_081836_",
    "_081837_",
    "_081838_",
    "_081839_",
    "_081840_",
    "_081841_",
    "_081842_",
    "_081843_",
    "_081844_",
    "_081845_",
    "_081846_",
    "_081847_",
    "_081848_",
    "_081849_",
    "_081850_",
    "_081851_",
    "_081852_",
    "_081853_",
    "_081854_",
    "_081855_",
    "_081856_",
    "_081857_",
    "_081858_",
    "_081859_",
    "_081860_",
    "_081861_",
    "_081862_",
    "_081863_",
    "_081864_",
    "_081865_",
    "_081866_",
    "_081867_",
    "_081868_",
    "_081869_",
    "_081870_",
    "_081871_",
    "_081872_",
    "_081873_",
    "_081874_",
    "_081875_",
    "_081876_",
    "_081877_",
    "_081878_",
    "_081879_",
    "_081880_",
    "_081881_",
    "_081882_",
    "_081883_",
    "_081884_",
    "_081885_",
    "_081886_",
    "_081887_",
    "_081888_",
    "_081889_",
    "_081890_",
    "_081891_",
    "_081892_",
    "_081893_",
    "_081894_",
    "_081895_",
    "_081896_",
    "_081897_",
    "_081898_",
    "_081899_",
    "_081900_",
    "_081901_",
    "_081902_",
    "_081903_",
    "_081904_",
    "_081905_",
    "_081906_",
    "_081907_",
    "_081908_",
    "_081909_",
    "_081910_",
    "_081911_",
    "_081912_",
    "_081913_",
    "_081914_",
    "_081915_",
    "_081916_",
    "_081917_",
    "_081918_",
    "_081919_",
    "_081920_",
    "_081921_",
    "_081922_",
    "_081923_",
    "_081924_",
    "_081925_",
    "_081926_",
    "_081927_",
    "_081928_",
    "_081929_",
    "_081930_",
    "_081931_",
    "_081932_",
    "_081933_",
    "_081934_",
    "_081935_",
    "_081936_",
    "_081937_",
    "_081938_",
    "_081939_",
    "_081940_",
    "_081941_",
    "_081942_",
    "_081943_",
    "_081944_",
    "_081945_",
    "_081946_",
    "_081947_",
    "_081948_",
    "_081949_",
    "_081950_",
    "_081951_",
    "_081952_",
    "_081953_",
    "_081954_",
    "_081955_",
    "_081956_",
    "_081957_",
    "_081958_",
    "_081959_",
    "_081960_",
    "_081961_",
    "_081962_",
    "_081963_",
    "_081964_",
    "_081965_",
    "_081966_",
    "_081967_",
    "_081968_",
    "_081969_",
    "_081970_",
    "_081971_",
    "_081972_",
    "_081973_",
    "_081974_",
    "_081975_",
    "_081978_",
    "_081979_",
    "_081980_",
    "_081981_",
    "_081982_",
    "_081983_",
    "_082059_",
    "_082060_",
    "_082061_",
    "_082062_",
    "_082063_",
    "_082064_",
    "_082065_",
    "_082066_",
    "_082067_",
    "_082068_",
    "_082069_",
    "_082070_",
    "_082071_",
    "_082072_",
    "_082073_",
    "_082074_",
    "_082075_",
    "_082076_",
    "_082077_",
    "_082078_",
    "_082079_",
    "_082080_",
    "_082081_",
    "_082082_",
    "_082083_",
    "_082084_",
    "_082085_",
    "_082086_",
    "_082087_",
    "_082088_",
    "_082089_",
    "_082090_",
    "_082091_",
    "_082092_",
    "_082093_",
    "_082094_",
    "_082095_",
    "_082096_",
    "_082097_",
    "_082098_",
    "_082099_",
    "_082100_",
    "_082101_",
    "_082102_",
    "_082103_",
    "_082104_",
    "_082105_",
    "_082106_",
    "_082107_",
    "_082108_",
    "_082109_",
    "_082110_",
    "_082111_",
    "_082112_",
    "_082113_",
    "_082114_",
    "_082115_",
    "_082116_",
    "_082117_",
    "_082118_",
    "_082119_",
    "_082120_",
    "_082121_",
    "_082122_",
    "_082123_",
    "_082124_",
    "_082125_",
    "_082126_",
    "_082127_",
    "_082128_",
    "_082129_",
    "_082130_",
    "_082131_",
    "_082132_",
    "_082133_",
    "_082134_",
    "_082135_",
    "_082136_",
    "_082137_",
    "_082138_",
    "_082139_",
    "_082140_",
    "_082141_",
    "_082142_",
    "_082143_",
    "_082144_",
    "_082145_",
    "_082146_",
    "_082147_",
    "_082148_",
    "_082149_",
    "_082150_",
    "_082151_",
    "_082152_",
    "_082153_",
    "_082154_",
    "_082155_",
    "_082156_",
    "_082157_",
    "_082158_",
    "_082159_",
    "_082160_",
    "_082161_",
    "_082162_",
    "_082163_",
    "_082164_",
    "_082165_",
    "_082166_",
    "_082167_",
    "_082168_",
    "_082169_",
    "_082170_",
    "_082171_",
    "_082172_",
    "_082173_",
    "_082174_",
    "_082175_",
    "_082176_",
    "_082177_",
    "_082178_",
    "_082179_",
    "_082180_",
    "_082181_",
    "_082182_",
    "_082183_",
    "_082184_",
    "_082185_",
    "_082186_",
    "_082187_",
    "_082188_",
    "_082189_",
    "_082190_",
    "_082191_",
    "_082192_",
    "_082193_",
    "_082194_",
    "_082195_",
    "_082196_",
    "_082197_",
    "_082198_",
    "_082199_",
    "_082200_",
    "_082201_",
    "_082202_",
    "_082203_",
    "_082204_",
    "_082205_",
    "_082206_",
    "_082207_",
    "_082208_",
    "_082209_",
    "_082210_",
    "_082211_",
    "_082212_",
    "_082213_",
    "_082214_",
    "_082215_",
    "_082216_",
    "_082217_",
    "_082244_",
    "_082245_",
    "_082249_",
    "_082250_",
    "_082251_",
    "_082252_",
    "_082253_",
    "_082254_",
    "_082255_",
    "_082259_",
    "_082266_",
    "_082267_",
    "_082268_",
    "_082269_",
    "_082270_",
    "_082271_",
    "_082272_",
    "_082273_",
    "_082274_",
    "_082275_",
    "_082276_",
    "_082277_",
    "_082278_",
    "_082279_",
    "_082520_",
    "_082528_",
    "_082529_",
    "_082530_",
    "_082531_",
    "_082532_",
    "_082533_",
    "_082534_",
    "_082535_",
    "_082536_",
    "_082537_",
    "_082538_",
    "_082539_",
    "_082548_",
    "_082549_",
    "_082550_",
    "_082551_",
    "_082552_",
    "_082553_",
    "_082554_",
    "_082555_",
    "_082556_",
    "_082557_",
    "_082558_",
    "_082559_",
    "_082560_",
    "_082561_",
    "_082562_",
    "_082563_",
    "_082564_",
    "_082565_",
    "_082566_",
    "_082567_",
    "_082609_",
    "_082610_",
    "_082611_",
    "_082612_",
    "_082613_",
    "_082614_",
    "_082766_",
    "_082767_",
    "_082768_",
    "_082769_",
    "_082770_",
    "_082771_",
    "_082772_",
    "_082773_",
    "_082774_",
    "_082775_",
    "_082776_",
    "_082777_",
    "_082778_",
    "_082779_",
    "_082780_",
    "_082783_",
    "_082784_",
    "_082785_",
    "_082786_",
    "_082787_",
    "_082788_",
    "_082789_",
    "_082808_",
    "_082821_",
    "_082822_",
    "_082823_",
    "_082824_",
    "_082825_",
    "_082826_",
    "_082827_",
    "_082828_",
    "_082829_",
    "_082830_",
    "_082831_",
    "_082832_",
    "_082833_",
    "_082834_",
    "_082835_",
    "_082836_",
    "_082837_",
    "_082838_",
    "_082839_",
    "_082840_",
    "_082841_",
    "_082842_",
    "_082843_",
    "_082844_",
    "_082845_",
    "_082846_",
    "_082847_",
    "_082848_",
    "_082849_",
    "_082850_",
    "_082851_",
    "_082852_",
    "_082853_",
    "_082854_",
    "_082855_",
    "_082856_",
    "_082857_",
    "_082858_",
    "_082859_",
    "_082860_",
    "_082861_",
    "_082862_",
    "_082863_",
    "_082864_",
    "_082865_",
    "_082866_",
    "_082867_",
    "_082868_",
    "_082869_",
    "_082870_",
    "_082871_",
    "_082872_",
    "_082873_",
    "_082874_",
    "_082875_",
    "_082876_",
    "_082877_",
    "_082878_",
    "_082879_",
    "_082880_",
    "_082881_",
    "_082882_",
    "_082883_",
    "_082884_",
    "_082885_",
    "_082886_",
    "_082887_",
    "_082888_",
    "_082889_",
    "_082890_",
    "_082891_",
    "_082892_",
    "_082893_",
    "_082894_",
    "_082895_",
    "_082896_",
    "_082897_",
    "_082898_",
    "_082899_",
    "_082900_",
    "_082901_",
    "_082902_",
    "_082903_",
    "_082940_",
    "_082941_",
    "_082948_",
    "_082949_",
    "_082951_",
    "_082952_",
    "_082994_",
    "_083000_",
    "_083001_",
    "_083002_",
    "_083003_",
    "_083004_",
    "_083005_",
    "_083006_",
    "_083007_",
    "_083008_",
    "_083009_",
    "_083010_",
    "_083011_",
    "_083012_",
    "_083013_",
    "_083014_",
    "_083015_",
    "_083016_",
    "_083017_",
    "_083018_",
    "_083019_",
    "_083020_",
    "_083021_",
    "_083022_",
    "_083023_",
    "_083024_",
    "_083025_",
    "_083026_",
    "_083027_",
    "_083028_",
    "_083029_",
    "_083030_",
    "_083031_",
    "_083032_",
    "_083033_",
    "_083034_",
    "_083035_",
    "_083036_",
    "_083037_",
    "_083038_",
    "_083045_",
    "_083046_",
    "_083050_",
    "_083051_",
    "_083057_",
    "_083071_",
    "_083104_",
    "_083105_",
    "_083106_",
    "_083107_",
    "_083108_",
    "_083109_",
    "_083110_",
    "_083111_",
    "_083112_",
    "_083113_",
    "_083114_",
    "_083115_",
    "_083116_",
    "_083117_",
    "_083118_",
    "_083119_",
    "_083120_",
    "_083138_",
    "_083139_",
    "_083140_",
    "_083141_",
    "_083142_",
    "_083143_",
    "_083144_",
    "_083145_",
    "_083146_",
    "_083147_",
    "_083148_",
    "_083149_",
    "_083150_",
    "_083151_",
    "_083152_",
    "_083153_",
    "_083154_",
    "_083155_",
    "_083156_",
    "_083157_",
    "_083158_",
    "_083159_",
    "_083160_",
    "_083161_",
    "_083162_",
    "_083181_",
    "_083182_",
    "_083183_",
    "_083184_",
    "_084113_",
    "_084115_",
    "_084118_",
    "_084120_",
    "_084122_",
    "_084125_",
    "_084127_",
    "_084129_",
    "_084494_",
    "_084496_",
    "_084753_",
    "_084767_",
    "_084768_",
    "_084769_",
    "_084770_",
    "_084771_",
    "_084966_",
    "_084967_",
    "_084983_",
    "_084984_",
    "_084985_",
    "_085053_",
    "_085054_",
    "_085055_",
    "_085056_",
    "_085057_",
    "_085058_",
    "_085059_",
    "_085060_",
    "_085061_",
    "_085062_",
    "_085118_",
    "_085119_",
    "_085120_",
    "_085121_",
    "_085122_",
    "_085123_",
    "_092732_",
    "_092907_",
    "_092908_",
    "_092909_",
    "_092910_",
    "_092911_",
    "_092928_",
    "_092929_",
    "_092930_",
    "_092931_",
    "_092932_",
    "_092933_",
    "_092934_",
    "_092935_",
    "_092936_",
    "_092937_",
    "_092938_",
    "_092939_",
    "_092940_",
    "_092941_",
    "_092942_",
    "_092943_",
    "_092944_",
    "_092945_",
    "_092946_",
    "_092947_",
    "_092948_",
    "_092949_",
    "_092950_",
    "_092951_",
    "_092952_",
    "_092953_",
    "_092954_",
    "_093147_",
    "_093186_",
    "_093187_",
    "_093188_",
    "_093189_",
    "_093222_",
    "_093223_",
    "_093224_",
    "_093225_",
    "_093226_",
    "_093228_",
    "_093229_",
    "_093230_",
    "_093231_",
    "_093232_",
    "_093301_",
    "_093302_",
    "_093303_",
    "_093304_",
    "_093305_",
    "_093306_",
    "_093307_",
    "_093308_",
    "_093309_",
    "_093310_",
    "_093311_",
    "_093312_",
    "_093313_",
    "_093314_",
    "_093315_",
    "_093316_",
    "_093317_",
    "_093318_",
    "_093319_",
    "_093320_",
    "_093321_",
    "_093322_",
    "_093323_",
    "_093324_",
    "_093325_",
    "_093326_",
    "_093327_",
    "_093328_",
    "_093329_",
    "_093330_",
    "_093331_",
    "_093332_",
    "_093370_",
    "_093386_",
    "_093387_",
    "_093425_",
    "_093426_",
    "_093680_",
    "_093681_",
    "_093682_",
    "_093683_",
    "_093704_",
    "_093705_",
    "_093706_",
    "_093707_",
    "_093708_",
    "_093709_",
    "_093710_",
    "_093711_",
    "_093712_",
    "_093962_",
    "_094343_",
    "_094379_",
    "_094500_",
    "_094502_",
    "_094504_",
    "_094506_",
    "_095965_",
    "_095966_",
    "_095967_",
    "_095968_",
    "_095969_",
    "_095970_",
    "_095971_",
    "_095972_",
    "_095973_",
    "_095974_",
    "_095975_",
    "_095976_",
    "_095995_",
    "_095996_",
    "_095997_",
    "_095998_",
    "_096054_",
    "_096055_",
    "_096077_",
    "_096078_",
    "_096079_",
    "_096839_",
    "_096840_",
    "_097170_",
    "_097171_",
    "_102357_",
    "_102434_",
    "_102435_",
    "_102436_",
    "_102437_",
    "_102438_",
    "_102439_",
    "_102440_",
    "_102441_",
    "_102442_",
    "_102443_",
    "_102444_",
    "_102445_",
    "_102446_",
    "_102447_",
    "_102448_",
    "_102449_",
    "_102450_",
    "_102451_",
    "_102452_",
    "_102453_",
    "_102454_",
    "_102455_",
    "_102456_",
    "_102457_",
    "_102458_",
    "_102461_",
    "_102462_",
    "_102463_",
    "_102464_",
    "_102503_",
    "_102504_",
    "_102505_",
    "_102522_",
    "_102523_",
    "_102524_",
    "_102525_",
    "_102526_",
    "_102527_",
    "_102528_",
    "_102529_",
    "_102530_",
    "_102930_",
    "_102937_",
    "_103243_",
    "_103244_",
    "_103245_",
    "_103247_",
    "_103248_",
    "_103250_",
    "_103251_",
    "_103252_",
    "_103253_",
    "_103254_",
    "_103255_",
    "_103256_",
    "_103257_",
    "_103258_",
    "_103259_",
    "_103260_",
    "_103261_",
    "_103266_",
    "_103267_",
    "_103268_",
    "_103272_",
    "_103317_",
    "_103318_",
    "_103355_",
    "_103356_",
    "_103359_",
    "_103360_",
    "_103361_",
    "_103362_",
    "_103363_",
    "_103368_",
    "_103377_",
    "_103386_",
    "_103387_",
    "_103388_",
    "_103389_",
    "_103390_",
    "_103391_",
    "_103392_",
    "_103393_",
    "_103394_",
    "_103395_",
    "_103396_",
    "_103397_",
    "_103398_",
    "_103399_",
    "_103400_",
    "_103401_",
    "_103402_",
    "_103403_",
    "_103404_",
    "_103405_",
    "_103406_",
    "_103407_",
    "_103408_",
    "_103409_",
    "_103410_",
    "_103411_",
    "_103412_",
    "_103413_",
    "_103414_",
    "_103415_",
    "_103416_",
    "_103417_",
    "_103418_",
    "_103419_",
    "_103420_",
    "_103421_",
    "_103422_",
    "_103423_",
    "_103424_",
    "_105220_",
    "_105221_",
    "_105222_",
    "_105223_",
    "_105224_",
    "_105225_",
    "_105226_",
    "_105233_",
    "_105235_",
    "_105277_",
    "_105278_",
    "_105279_",
    "_105280_",
    "_105281_",
    "_105282_",
    "_105283_",
    "_105284_",
    "_109743_",
    "_110190_",
    "_110191_",
    "_110236_",
    "_110243_",
    "_110244_",
    "_111095_",
    "_111096_",
    "_111157_",
    "_111158_",
    "_111159_",
    "_111160_",
    "_111161_",
    "_111195_",
    "_111196_",
    "_111197_",
    "_111220_",
    "_111221_",
    "_111244_",
    "_111245_",
    "_113518_",
    "_113519_",
    "_113520_",
    "_113521_",
    "_113534_",
    "_113556_",
    "_113560_",
    "_113561_",
    "_113562_",
    "_113563_",
    "_113564_",
    "_113565_",
    "_113580_",
    "_113581_",
    "_113583_",
    "_113592_",
    "_113593_",
    "_113598_",
    "_113599_",
    "_113600_",
    "_113699_",
    "_113700_",
    "_113701_",
    "_113702_",
    "_113704_",
    "_113705_",
    "_113706_",
    "_113727_",
    "_113731_",
    "_113732_",
    "_115190_",
    "_115195_",
    "_115209_",
    "_115210_",
    "_115217_",
    "_115218_",
    "_115219_",
    "_115220_",
    "_115221_",
    "_115222_",
    "_115223_",
    "_115224_",
    "_115225_",
    "_115226_",
    "_115227_",
    "_115228_",
    "_115229_",
    "_115230_",
    "_115231_",
    "_115232_",
    "_115233_",
    "_115234_",
    "_115235_",
    "_115236_",
    "_115237_",
    "_115238_",
    "_115239_",
    "_115240_",
    "_115241_",
    "_115242_",
    "_115243_",
    "_115244_",
    "_115245_",
    "_115246_",
    "_115247_",
    "_115248_",
    "_115249_",
    "_115250_",
    "_115251_",
    "_115252_",
    "_115253_",
    "_115254_",
    "_115255_",
    "_115256_",
    "_115257_",
    "_115258_",
    "_115259_",
    "_115260_",
    "_115261_",
    "_115262_",
    "_115263_",
    "_115264_",
    "_115265_",
    "_115266_",
    "_115267_",
    "_115268_",
    "_115269_",
    "_115270_",
    "_115271_",
    "_115272_",
    "_115273_",
    "_115274_",
    "_115275_",
    "_115276_",
    "_115277_",
    "_115278_",
    "_115279_",
    "_115280_",
    "_115281_",
    "_115282_",
    "_115283_",
    "_115284_",
    "_115285_",
    "_115286_",
    "_115287_",
    "_115288_",
    "_115289_",
    "_115290_",
    "_115291_",
    "_115292_",
    "_115293_",
    "_115294_",
    "_115295_",
    "_115296_",
    "_115297_",
    "_115298_",
    "_115299_",
    "_115300_",
    "_115301_",
    "_115302_",
    "_115303_",
    "_115304_",
    "_115305_",
    "_115306_",
    "_115307_",
    "_115308_",
    "_115309_",
    "_115310_",
    "_115311_",
    "_115312_",
    "_115313_",
    "_115314_",
    "_115315_",
    "_115316_",
    "_115317_",
    "_115318_",
    "_115319_",
    "_115320_",
    "_115321_",
    "_115322_",
    "_115325_",
    "_115326_",
    "_115327_",
    "_115328_",
    "_115329_",
    "_115330_",
    "_115331_",
    "_115332_",
    "_115333_",
    "_115334_",
    "_115335_",
    "_115336_",
    "_115337_",
    "_115338_",
    "_115339_",
    "_115340_",
    "_115341_",
    "_115342_",
    "_115343_",
    "_115344_",
    "_115345_",
    "_115346_",
    "_115347_",
    "_115348_",
    "_115349_",
    "_115350_",
    "_115351_",
    "_115352_",
    "_115353_",
    "_115354_",
    "_115355_",
    "_115356_",
    "_115357_",
    "_115358_",
    "_115359_",
    "_115360_",
    "_115361_",
    "_115362_",
    "_115363_",
    "_115364_",
    "_115365_",
    "_115366_",
    "_115367_",
    "_115368_",
    "_115369_",
    "_115370_",
    "_115371_",
    "_115372_",
    "_115373_",
    "_115374_",
    "_115375_",
    "_115376_",
    "_115377_",
    "_115378_",
    "_115379_",
    "_115380_",
    "_115381_",
    "_115382_",
    "_115383_",
    "_115384_",
    "_115385_",
    "_115386_",
    "_115387_",
    "_115388_",
    "_115389_",
    "_115390_",
    "_115391_",
    "_115392_",
    "_115393_",
    "_115394_",
    "_115395_",
    "_115396_",
    "_115397_",
    "_115398_",
    "_115399_",
    "_115400_",
    "_115401_",
    "_115402_",
    "_115403_",
    "_115404_",
    "_115405_",
    "_115406_",
    "_115407_",
    "_115408_",
    "_115409_",
    "_115410_",
    "_115411_",
    "_115412_",
    "_115413_",
    "_115414_",
    "_115415_",
    "_115416_",
    "_115417_",
    "_115418_",
    "_115419_",
    "_115420_",
    "_115421_",
    "_115422_",
    "_115423_",
    "_115424_",
    "_115425_",
    "_115434_",
    "_115435_",
    "_115436_",
    "_115437_",
    "_115438_",
    "_115439_",
    "_115440_",
    "_115441_",
    "_115442_",
    "_115443_",
    "_115444_",
    "_115445_",
    "_115446_",
    "_115447_",
    "_115448_",
    "_115449_",
    "_115450_",
    "_115480_",
    "_115481_",
    "_116044_",
    "_116045_",
    "_116046_",
    "_116047_",
    "_116048_",
    "_116049_",
    "_116050_",
    "_116051_",
    "_116052_",
    "_116053_",
    "_116054_",
    "_116055_",
    "_116056_",
    "_116057_",
    "_116058_",
    "_116059_",
    "_116060_",
    "_116061_",
    "_116062_",
    "_116063_",
    "_116064_",
    "_116065_",
    "_116066_",
    "_116067_",
    "_116068_",
    "_117352_",
    "_117353_",
    "_117354_",
    "_117467_",
    "_117468_",
    "_117470_",
    "_117471_",
    "_117892_",
    "_117893_",
    "_117894_",
    "_117895_",
    "_117896_",
    "_117897_",
    "_117898_",
    "_117899_",
    "_117900_",
    "_117901_",
    "_117902_",
    "_117903_",
    "_117904_",
    "_117905_",
    "_117906_",
    "_117907_",
    "_117908_",
    "_117909_",
    "_117910_",
    "_117911_",
    "_117912_",
    "_117913_",
    "_117914_",
    "_117915_",
    "_117916_",
    "_117917_",
    "_117918_",
    "_117919_",
    "_117920_",
    "_117921_",
    "_117922_",
    "_117923_",
    "_117924_",
    "_117925_",
    "_117926_",
    "_117927_",
    "_117928_",
    "_117929_",
    "_117930_",
    "_117931_",
    "_117932_",
    "_117933_",
    "_117934_",
    "_117935_",
    "_117936_",
    "_117940_",
    "_117941_",
    "_117942_",
    "_117943_",
    "_117944_",
    "_117945_",
    "_117946_",
    "_117947_",
    "_117948_",
    "_117949_",
    "_117950_",
    "_117951_",
    "_117952_",
    "_117953_",
    "_117954_",
    "_117955_",
    "_117956_",
    "_117957_",
    "_117958_",
    "_117959_",
    "_117960_",
    "_117961_",
    "_117962_",
    "_117963_",
    "_117964_",
    "_117965_",
    "_117966_",
    "_117967_",
    "_117968_",
    "_117969_",
    "_117970_",
    "_117971_",
    "_117972_",
    "_117973_",
    "_117974_",
    "_117975_",
    "_117976_",
    "_117977_",
    "_117978_",
    "_117979_",
    "_117980_",
    "_117981_",
    "_117982_",
    "_117983_",
    "_117984_",
    "_117985_",
    "_117986_",
    "_117987_",
    "_117988_",
    "_117989_",
    "_117990_",
    "_117991_",
    "_117992_",
    "_117993_",
    "_117994_",
    "_117995_",
    "_117996_",
    "_117997_",
    "_117998_",
    "_117999_",
    "_118000_",
    "_118001_",
    "_118002_",
    "_118003_",
    "_118004_",
    "_118005_",
    "_118006_",
    "_118007_",
    "_118008_",
    "_118009_",
    "_118010_",
    "_118011_",
    "_118012_",
    "_118013_",
    "_118014_",
    "_118015_",
    "_118016_",
    "_118017_",
    "_118018_",
    "_118019_",
    "_118020_",
    "_118021_",
    "_118022_",
    "_118023_",
    "_118024_",
    "_118025_",
    "_118026_",
    "_118027_",
    "_118028_",
    "_118029_",
    "_118030_",
    "_118031_",
    "_118032_",
    "_118033_",
    "_118034_",
    "_118035_",
    "_118036_",
    "_118037_",
    "_118038_",
    "_118039_",
    "_118040_",
    "_118041_",
    "_118042_",
    "_118043_",
    "_118044_",
    "_118045_",
    "_118046_",
    "_118047_",
    "_118048_",
    "_118049_",
    "_118050_",
    "_118051_",
    "_118052_",
    "_118053_",
    "_118054_",
    "_118055_",
    "_118056_",
    "_118057_",
    "_118058_",
    "_118059_",
    "_118060_",
    "_118061_",
    "_118062_",
    "_118063_",
    "_118064_",
    "_118065_",
    "_118066_",
    "_118067_",
    "_118068_",
    "_118069_",
    "_118070_",
    "_118071_",
    "_118072_",
    "_118073_",
    "_118074_",
    "_118075_",
    "_118076_",
    "_118077_",
    "_118078_",
    "_118079_",
    "_118080_",
    "_118081_",
    "_118082_",
    "_118083_",
    "_118084_",
    "_118085_",
    "_118086_",
    "_118087_",
    "_118088_",
    "_118089_",
    "_118090_",
    "_118091_",
    "_118092_",
    "_118093_",
    "_118094_",
    "_118095_",
    "_118096_",
    "_118097_",
    "_118098_",
    "_118099_",
    "_118100_",
    "_118101_",
    "_118102_",
    "_118103_",
    "_118104_",
    "_118105_",
    "_118106_",
    "_118107_",
    "_118108_",
    "_118109_",
    "_118110_",
    "_118111_",
    "_118112_",
    "_118113_",
    "_118114_",
    "_118115_",
    "_118116_",
    "_118117_",
    "_118118_",
    "_118119_",
    "_118120_",
    "_118121_",
    "_118122_",
    "_118123_",
    "_118124_",
    "_118125_",
    "_118126_",
    "_118127_",
    "_118128_",
    "_118129_",
    "_118130_",
    "_118131_",
    "_118132_",
    "_118133_",
    "_118134_",
    "_118135_",
    "_118136_",
    "_118137_",
    "_118138_",
    "_118139_",
    "_118140_",
    "_118141_",
    "_118142_",
    "_118143_",
    "_118144_",
    "_118145_",
    "_118146_",
    "_118147_",
    "_118148_",
    "_118149_",
    "_118150_",
    "_118151_",
    "_118152_",
    "_118153_",
    "_118154_",
    "_118155_",
    "_118156_",
    "_118157_",
    "_118158_",
    "_118159_",
    "_118160_",
    "_118161_",
    "_118162_",
    "_118163_",
    "_118164_",
    "_118165_",
    "_118166_",
    "_118167_",
    "_118168_",
    "_118169_",
    "_118170_",
    "_118171_",
    "_118172_",
    "_118173_",
    "_118174_",
    "_118175_",
    "_118176_",
    "_118177_",
    "_118178_",
    "_118179_",
    "_118180_",
    "_118181_",
    "_118182_",
    "_118183_",
    "_118184_",
    "_118185_",
    "_118186_",
    "_118187_",
    "_118188_",
    "_118189_",
    "_118190_",
    "_118191_",
    "_118192_",
    "_118193_",
    "_118194_",
    "_118195_",
    "_118196_",
    "_118197_",
    "_118198_",
    "_118199_",
    "_118200_",
    "_118201_",
    "_118202_",
    "_118203_",
    "_118204_",
    "_118205_",
    "_118206_",
    "_118207_",
    "_118208_",
    "_118209_",
    "_118210_",
    "_118211_",
    "_118212_",
    "_118213_",
    "_118214_",
    "_118215_",
    "_118216_",
    "_118217_",
    "_118218_",
    "_118219_",
    "_118220_",
    "_118221_",
    "_118222_",
    "_118223_",
    "_118224_",
    "_118225_",
    "_118226_",
    "_118227_",
    "_118228_",
    "_118229_",
    "_118230_",
    "_118231_",
    "_118232_",
    "_118233_",
    "_118234_",
    "_118235_",
    "_118236_",
    "_118237_",
    "_118238_",
    "_118239_",
    "_118240_",
    "_118241_",
    "_118242_",
    "_118243_",
    "_118244_",
    "_118245_",
    "_118246_",
    "_118247_",
    "_118248_",
    "_118249_",
    "_118250_",
    "_118251_",
    "_118252_",
    "_118253_",
    "_118254_",
    "_118255_",
    "_118256_",
    "_118257_",
    "_118258_",
    "_118259_",
    "_118260_",
    "_118261_",
    "_118262_",
    "_118263_",
    "_118264_",
    "_118265_",
    "_118266_",
    "_118267_",
    "_118268_",
    "_118269_",
    "_118270_",
    "_118271_",
    "_118272_",
    "_118273_",
    "_118274_",
    "_118275_",
    "_118276_",
    "_118277_",
    "_118278_",
    "_118279_",
    "_118280_",
    "_118281_",
    "_118282_",
    "_118283_",
    "_118284_",
    "_118285_",
    "_118286_",
    "_118287_",
    "_118288_",
    "_118289_",
    "_118290_",
    "_118291_",
    "_118292_",
    "_118293_",
    "_118294_",
    "_118295_",
    "_118296_",
    "_118297_",
    "_118298_",
    "_118299_",
    "_118300_",
    "_118301_",
    "_118302_",
    "_118303_",
    "_118304_",
    "_118305_",
    "_118306_",
    "_118307_",
    "_118308_",
    "_118309_",
    "_118310_",
    "_118311_",
    "_118312_",
    "_118313_",
    "_118314_",
    "_118315_",
    "_118316_",
    "_118317_",
    "_118318_",
    "_118319_",
    "_118320_",
    "_118321_",
    "_118322_",
    "_118323_",
    "_118324_",
    "_118325_",
    "_118326_",
    "_118327_",
    "_118328_",
    "_118329_",
    "_118330_",
    "_118331_",
    "_118332_",
    "_118333_",
    "_118334_",
    "_118335_",
    "_118336_",
    "_118337_",
    "_118338_",
    "_118339_",
    "_118340_",
    "_118341_",
    "_118342_",
    "_118343_",
    "_118344_",
    "_118345_",
    "_118346_",
    "_118347_",
    "_118348_",
    "_118349_",
    "_118350_",
    "_118351_",
    "_118352_",
    "_118353_",
    "_118354_",
    "_118355_",
    "_118356_",
    "_118357_",
    "_118358_",
    "_118359_",
    "_118360_",
    "_118361_",
    "_118362_",
    "_118363_",
    "_118364_",
    "_118365_",
    "_118366_",
    "_118367_",
    "_118368_",
    "_118369_",
    "_118370_",
    "_118371_",
    "_118372_",
    "_118373_",
    "_118374_",
    "_118375_",
    "_118376_",
    "_118377_",
    "_118378_",
    "_118379_",
    "_118380_",
    "_118381_",
    "_118382_",
    "_118383_",
    "_118384_",
    "_118385_",
    "_118386_",
    "_118387_",
    "_118388_",
    "_118389_",
    "_118390_",
    "_118391_",
    "_118392_",
    "_118393_",
    "_118394_",
    "_118395_",
    "_118396_",
    "_118397_",
    "_118398_",
    "_118399_",
    "_118400_",
    "_118401_",
    "_118402_",
    "_118403_",
    "_118404_",
    "_118405_",
    "_118406_",
    "_118407_",
    "_118408_",
    "_118409_",
    "_118410_",
    "_118411_",
    "_118412_",
    "_118413_",
    "_118414_",
    "_118415_",
    "_118416_",
    "_118417_",
    "_118418_",
    "_118419_",
    "_118420_",
    "_118421_",
    "_118422_",
    "_118423_",
    "_118424_",
    "_118425_",
    "_118426_",
    "_118427_",
    "_118428_",
    "_118429_",
    "_118430_",
    "_118431_",
    "_118432_",
    "_118433_",
    "_118434_",
    "_118435_",
    "_118436_",
    "_118437_",
    "_118438_",
    "_118439_",
    "_118440_",
    "_118441_",
    "_118442_",
    "_118443_",
    "_118444_",
    "_118445_",
    "_118446_",
    "_118447_",
    "_118448_",
    "_118449_",
    "_118450_",
    "_118451_",
    "_118452_",
    "_118453_",
    "_118454_",
    "_118455_",
    "_118456_",
    "_118457_",
    "_118458_",
    "_118459_",
    "_118460_",
    "_118461_",
    "_118462_",
    "_118463_",
    "_118464_",
    "_118465_",
    "_118466_",
    "_118467_",
    "_118468_",
    "_118469_",
    "_118470_",
    "_118471_",
    "_118472_",
    "_118473_",
    "_118474_",
    "_118475_",
    "_118476_",
    "_118477_",
    "_118478_",
    "_118479_",
    "_118480_",
    "_118481_",
    "_118482_",
    "_118483_",
    "_118484_",
    "_118485_",
    "_118486_",
    "_118487_",
    "_118488_",
    "_118489_",
    "_118490_",
    "_118491_",
    "_118492_",
    "_118493_",
    "_118494_",
    "_118495_",
    "_118496_",
    "_118497_",
    "_118498_",
    "_118499_",
    "_118500_",
    "_118501_",
    "_118502_",
    "_118503_",
    "_118504_",
    "_118505_",
    "_118506_",
    "_118507_",
    "_118508_",
    "_118509_",
    "_118510_",
    "_118511_",
    "_118512_",
    "_118513_",
    "_118514_",
    "_118515_",
    "_118516_",
    "_118517_",
    "_118518_",
    "_118519_",
    "_118520_",
    "_118521_",
    "_118522_",
    "_118523_",
    "_118524_",
    "_118525_",
    "_118526_",
    "_118527_",
    "_118528_",
    "_118529_",
    "_118530_",
    "_118531_",
    "_118532_",
    "_118533_",
    "_118534_",
    "_118535_",
    "_118536_",
    "_118537_",
    "_118538_",
    "_118539_",
    "_118540_",
    "_118541_",
    "_118542_",
    "_118543_",
    "_118544_",
    "_118545_",
    "_118546_",
    "_118547_",
    "_118548_",
    "_118549_",
    "_118550_",
    "_118551_",
    "_118552_",
    "_118553_",
    "_118554_",
    "_118555_",
    "_118556_",
    "_118557_",
    "_118558_",
    "_118559_",
    "_118560_",
    "_118561_",
    "_118562_",
    "_118563_",
    "_118564_",
    "_118565_",
    "_118566_",
    "_118567_",
    "_118568_",
    "_118569_",
    "_118570_",
    "_118571_",
    "_118572_",
    "_118573_",
    "_118574_",
    "_118575_",
    "_118576_",
    "_118577_",
    "_118578_",
    "_118579_",
    "_118580_",
    "_118581_",
    "_118582_",
    "_118583_",
    "_118584_",
    "_118585_",
    "_118586_",
    "_118587_",
    "_118588_",
    "_118589_",
    "_118590_",
    "_118591_",
    "_118592_",
    "_118593_",
    "_118594_",
    "_118595_",
    "_118596_",
    "_118597_",
    "_118598_",
    "_118599_",
    "_118600_",
    "_118601_",
    "_118602_",
    "_118603_",
    "_118604_",
    "_118605_",
    "_118606_",
    "_118607_",
    "_118608_",
    "_118609_",
    "_118610_",
    "_118611_",
    "_118612_",
    "_118613_",
    "_118614_",
    "_118615_",
    "_118616_",
    "_118617_",
    "_118618_",
    "_118619_",
    "_118620_",
    "_118621_",
    "_118622_",
    "_118623_",
    "_118624_",
    "_118625_",
    "_118626_",
    "_118627_",
    "_118628_",
    "_118629_",
    "_118630_",
    "_118631_",
    "_118632_",
    "_118633_",
    "_118634_",
    "_118635_",
    "_118636_",
    "_118637_",
    "_118638_",
    "_118639_",
    "_118640_",
    "_118641_",
    "_118642_",
    "_118643_",
    "_118644_",
    "_118645_",
    "_118646_",
    "_118647_",
    "_118648_",
    "_118649_",
    "_118650_",
    "_118651_",
    "_118652_",
    "_118653_",
    "_118654_",
    "_118655_",
    "_118656_",
    "_118657_",
    "_118658_",
    "_118659_",
    "_118660_",
    "_118661_",
    "hold14170",
    "hold14182",
    "hold15421",
    "hold15453",
    "rebuffer10379",
    "rebuffer10380",
    "rebuffer10478",
    "rebuffer10638",
    "rebuffer10639",
    "rebuffer1141",
    "rebuffer1142",
    "rebuffer1143",
    "rebuffer1144",
    "rebuffer1145",
    "rebuffer11510",
    "rebuffer13546",
    "rebuffer13559",
    "rebuffer13560",
    "rebuffer1569",
    "rebuffer1593",
    "rebuffer1597",
    "rebuffer1729",
    "rebuffer1733",
    "rebuffer1757",
    "rebuffer1765",
    "rebuffer1891",
    "rebuffer1938",
    "rebuffer1939",
    "rebuffer1940",
    "rebuffer1941",
    "rebuffer1943",
    "rebuffer1944",
    "rebuffer1972",
    "rebuffer1974",
    "rebuffer1998",
    "rebuffer2867",
    "rebuffer3792",
    "rebuffer3793",
    "rebuffer4044",
    "rebuffer4050",
    "rebuffer4051",
    "rebuffer4052",
    "rebuffer4196",
    "rebuffer4342",
    "rebuffer4343",
    "rebuffer4399",
    "rebuffer4573",
    "rebuffer4576",
    "rebuffer4578",
    "rebuffer4579",
    "rebuffer4583",
    "rebuffer5753",
    "rebuffer5801",
    "rebuffer6318",
    "rebuffer6323",
    "rebuffer6324",
    "rebuffer6325",
    "rebuffer6328",
    "rebuffer6329",
    "rebuffer6331",
    "rebuffer6332",
    "rebuffer6333",
    "rebuffer6340",
    "rebuffer6488",
    "rebuffer6489",
    "rebuffer6508",
    "rebuffer6610",
    "rebuffer6611",
    "rebuffer6612",
    "rebuffer6613",
    "rebuffer6614",
    "rebuffer6615",
    "rebuffer6616",
    "rebuffer6617",
    "rebuffer6749",
    "rebuffer6750",
    "rebuffer6751",
    "rebuffer6756",
    "rebuffer6757",
    "rebuffer6758",
    "rebuffer6759",
    "rebuffer6790",
    "rebuffer6791",
    "rebuffer6830",
    "rebuffer6831",
    "rebuffer6837",
    "rebuffer6838",
    "rebuffer6839",
    "rebuffer6953",
    "rebuffer6954",
    "rebuffer6955",
    "rebuffer6956",
    "rebuffer6957",
    "rebuffer6958",
    "rebuffer6959",
    "rebuffer6960",
    "rebuffer7269",
    "rebuffer7963",
    "rebuffer8172",
    "rebuffer8176",
    "rebuffer8341",
    "rebuffer8346",
    "rebuffer8737",
    "rebuffer9111",
    "rebuffer9315",
    "rebuffer9354",
    "rebuffer9388",
    "rebuffer9419",
    "rebuffer9594",
    "rebuffer9595",
    "remap13632",
    "remap13633",
    "remap13634",
    "remap13635",
    "remap13636",
    "remap13643",
    "remap13644",
    "remap13654",
]
