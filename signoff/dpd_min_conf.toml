include = "signoff/dpd.limits.toml"
design = "eco/min_conf/design.json"

[vars]
power_corner = "TT"
layout = "build/dpd_min_conf"

[files]
synth = "$layout/synth/dpd.v"
def = "$layout/final/dpd.def"
gds = "$layout/final/dpd.gds"

# Release 1.1 is an ECO on the routed layout of release 1.0, before fill
[frozen]
start = "build/dpd/route_detail/dpd.def"
keep = ["placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the patch adds the MIN_CONF registers, scan flops that join the clock tree at a leaf, and removes the gates that only the old window-sum logic read; the spares are new cells. The list after the registers is the patch report's, as make frozen-except prints it"
except = [
    "spare_*",
    "u_cdc.cfg_min_conf*",
    "u_ring.conf_min_conf*",
    "u_ring.transfer_min_conf*",
    "_38882_",
    "_38883_",
    "_38891_",
    "_38927_",
    "_38928_",
    "_38989_",
    "_39025_",
    "_39027_",
    "_39088_",
    "_39089_",
    "_39090_",
    "_39094_",
    "_39095_",
    "_39098_",
    "_39101_",
    "_39102_",
    "_39103_",
    "_39105_",
    "_39107_",
    "_39115_",
    "_39121_",
    "_39125_",
    "_39127_",
    "_39132_",
    "_39137_",
    "_39138_",
    "_39139_",
    "_39141_",
    "_39142_",
    "_39143_",
    "_39145_",
    "_39146_",
    "_39147_",
    "_39151_",
    "_39152_",
    "_39153_",
    "_39154_",
    "_39157_",
    "_39158_",
    "_39159_",
    "_39163_",
    "_39167_",
    "_39168_",
    "_39169_",
    "_39173_",
    "_39177_",
    "_39182_",
    "_39185_",
    "_39186_",
    "_39187_",
    "_39189_",
    "_39190_",
    "_39191_",
    "_39194_",
    "_39196_",
    "_39197_",
    "_39198_",
    "_39200_",
    "_39201_",
    "_39202_",
    "_39204_",
    "_39206_",
    "_39207_",
    "_39209_",
    "_39210_",
    "_39211_",
    "_39212_",
    "_39213_",
    "_39215_",
    "_39217_",
    "_39218_",
    "_39219_",
    "_39221_",
    "_39222_",
    "_39223_",
    "_39224_",
    "_39225_",
    "_39226_",
    "_39227_",
    "_39229_",
    "_39230_",
    "_39231_",
    "_39232_",
    "_39233_",
    "_39235_",
    "_39236_",
    "_39237_",
    "_39239_",
    "_39241_",
    "_39242_",
    "_39243_",
    "_39244_",
    "_39245_",
    "_39246_",
    "_39247_",
    "_39248_",
    "_39249_",
    "_39250_",
    "_39251_",
    "_39252_",
    "_39254_",
    "_39255_",
    "_39257_",
    "_39258_",
    "_39259_",
    "_39260_",
    "_39261_",
    "_39263_",
    "_39265_",
    "_39266_",
    "_39267_",
    "_39269_",
    "_39270_",
    "_39271_",
    "_39272_",
    "_39273_",
    "_39274_",
    "_39275_",
    "_39277_",
    "_39278_",
    "_39279_",
    "_39280_",
    "_39281_",
    "_39283_",
    "_39284_",
    "_39285_",
    "_39287_",
    "_39289_",
    "_39290_",
    "_39291_",
    "_39292_",
    "_39293_",
    "_39294_",
    "_39295_",
    "_39296_",
    "_39297_",
    "_39298_",
    "_39299_",
    "_39300_",
    "_39301_",
    "_39302_",
    "_39303_",
    "_39305_",
    "_39306_",
    "_39307_",
    "_39308_",
    "_39309_",
    "_39311_",
    "_39313_",
    "_39314_",
    "_39315_",
    "_39317_",
    "_39318_",
    "_39319_",
    "_39320_",
    "_39321_",
    "_39322_",
    "_39323_",
    "_39325_",
    "_39326_",
    "_39327_",
    "_39328_",
    "_39329_",
    "_39331_",
    "_39332_",
    "_39333_",
    "_39335_",
    "_39337_",
    "_39338_",
    "_39339_",
    "_39340_",
    "_39341_",
    "_39342_",
    "_39343_",
    "_39344_",
    "_39345_",
    "_39346_",
    "_39347_",
    "_39348_",
    "_39350_",
    "_39351_",
    "_39353_",
    "_39354_",
    "_39355_",
    "_39356_",
    "_39357_",
    "_39359_",
    "_39361_",
    "_39362_",
    "_39363_",
    "_39365_",
    "_39366_",
    "_39367_",
    "_39368_",
    "_39369_",
    "_39370_",
    "_39371_",
    "_39373_",
    "_39374_",
    "_39375_",
    "_39376_",
    "_39377_",
    "_39379_",
    "_39380_",
    "_39381_",
    "_39383_",
    "_39385_",
    "_39386_",
    "_39387_",
    "_39388_",
    "_39389_",
    "_39390_",
    "_39391_",
    "_39392_",
    "_39393_",
    "_39394_",
    "_39395_",
    "_39396_",
    "_39398_",
    "_39399_",
    "_39401_",
    "_39402_",
    "_39403_",
    "_39404_",
    "_39405_",
    "_39407_",
    "_39409_",
    "_39410_",
    "_39411_",
    "_39413_",
    "_39414_",
    "_39415_",
    "_39416_",
    "_39417_",
    "_39418_",
    "_39419_",
    "_39421_",
    "_39422_",
    "_39423_",
    "_39424_",
    "_39425_",
    "_39427_",
    "_39428_",
    "_39429_",
    "_39431_",
    "_39433_",
    "_39434_",
    "_39435_",
    "_39436_",
    "_39437_",
    "_39438_",
    "_39439_",
    "_39440_",
    "_39441_",
    "_39442_",
    "_39443_",
    "_39444_",
    "_39446_",
    "_39447_",
    "_39449_",
    "_39450_",
    "_39451_",
    "_39452_",
    "_39453_",
    "_39455_",
    "_39457_",
    "_39458_",
    "_39459_",
    "_39461_",
    "_39462_",
    "_39463_",
    "_39464_",
    "_39465_",
    "_39466_",
    "_39467_",
    "_39469_",
    "_39470_",
    "_39471_",
    "_39472_",
    "_39473_",
    "_39475_",
    "_39476_",
    "_39478_",
    "_39480_",
    "_39481_",
    "_39482_",
    "_39483_",
    "_39484_",
    "_39485_",
    "_39486_",
    "_39487_",
    "_39488_",
    "_39489_",
    "_39490_",
    "_39491_",
    "_39492_",
    "_39493_",
    "_39494_",
    "_39496_",
    "_39497_",
    "_39498_",
    "_39499_",
    "_39500_",
    "_39502_",
    "_39504_",
    "_39505_",
    "_39506_",
    "_39508_",
    "_39509_",
    "_39510_",
    "_39511_",
    "_39512_",
    "_39513_",
    "_39514_",
    "_39516_",
    "_39517_",
    "_39518_",
    "_39519_",
    "_39520_",
    "_39522_",
    "_39523_",
    "_39525_",
    "_39527_",
    "_39528_",
    "_39529_",
    "_39530_",
    "_39531_",
    "_39532_",
    "_39533_",
    "_39534_",
    "_39535_",
    "_39536_",
    "_39537_",
    "_39538_",
    "_40008_",
    "_40011_",
    "_40016_",
    "_40019_",
    "_40023_",
    "_40030_",
    "_40043_",
    "_40046_",
    "_40051_",
    "_40057_",
    "_40067_",
    "_40072_",
    "_40075_",
    "_40079_",
    "_40087_",
    "_40093_",
    "_40096_",
    "_40101_",
    "_40120_",
    "_40127_",
    "_40136_",
    "_40145_",
    "_40160_",
    "_40167_",
    "_40176_",
    "_40185_",
    "_40198_",
    "_40205_",
    "_40214_",
    "_40223_",
    "_40238_",
    "_40249_",
    "_40258_",
    "_40262_",
    "_40264_",
    "_40266_",
    "_40268_",
    "_40270_",
    "_40272_",
    "_40274_",
    "_40276_",
    "_40278_",
    "_40280_",
    "_40282_",
    "_40284_",
    "_40286_",
    "_40288_",
    "_40290_",
    "_40292_",
    "_40294_",
    "_40296_",
    "_40298_",
    "_40300_",
    "_40302_",
    "_40304_",
    "_40306_",
    "_40308_",
    "_40310_",
    "_40312_",
    "_40314_",
    "_40316_",
    "_40318_",
    "_40320_",
    "_40322_",
    "_40324_",
    "_40326_",
    "_40328_",
    "_40330_",
    "_40332_",
    "_40334_",
    "_40336_",
    "_40338_",
    "_40340_",
    "_40342_",
    "_40344_",
    "_40346_",
    "_40348_",
    "_40350_",
    "_40352_",
    "_40354_",
    "_40356_",
    "_40358_",
    "_40360_",
    "_40362_",
    "_40364_",
    "_40366_",
    "_40368_",
    "_40370_",
    "_40372_",
    "_40374_",
    "_40376_",
    "_40378_",
    "_40380_",
    "_40382_",
    "_40384_",
    "_40386_",
    "_40388_",
    "_40390_",
    "_40392_",
    "_40394_",
    "_40396_",
    "_40398_",
    "_40400_",
    "_40402_",
    "_40404_",
    "_40406_",
    "_40408_",
    "_40410_",
    "_40412_",
    "_40414_",
    "_40416_",
    "_40418_",
    "_40420_",
    "_40422_",
    "_40424_",
    "_40426_",
    "_40428_",
    "_40430_",
    "_40432_",
    "_40434_",
    "_40436_",
    "_40438_",
    "_40440_",
    "_40442_",
    "_40443_",
    "_40445_",
    "_40447_",
    "_40449_",
    "_40451_",
    "_40453_",
    "_40455_",
    "_40457_",
    "_40459_",
    "_40461_",
    "_40463_",
    "_40465_",
    "_40467_",
    "_40469_",
    "_40471_",
    "_40473_",
    "_40475_",
    "_40477_",
    "_40479_",
    "_40481_",
    "_40483_",
    "_40485_",
    "_40487_",
    "_40489_",
    "_40491_",
    "_40493_",
    "_40495_",
    "_40496_",
    "_40498_",
    "_40500_",
    "_40502_",
    "_40504_",
    "_40506_",
    "_40508_",
    "_40510_",
    "_40512_",
    "_40514_",
    "_40516_",
    "_40518_",
    "_40520_",
    "_40522_",
    "_40524_",
    "_40526_",
    "_40528_",
    "_40530_",
    "_40532_",
    "_40534_",
    "_40536_",
    "_40538_",
    "_40540_",
    "_40542_",
    "_40544_",
    "_40546_",
    "_40548_",
    "_40550_",
    "_40552_",
    "_40554_",
    "_40556_",
    "_40558_",
    "_40560_",
    "_40562_",
    "_40564_",
    "_40566_",
    "_40568_",
    "_40569_",
    "_40570_",
    "_40572_",
    "_40574_",
    "_40576_",
    "_40578_",
    "_40580_",
    "_40582_",
    "_40584_",
    "_40586_",
    "_40588_",
    "_40590_",
    "_40592_",
    "_40594_",
    "_40596_",
    "_40598_",
    "_40600_",
    "_40602_",
    "_40604_",
    "_40605_",
    "_40606_",
    "_40608_",
    "_40610_",
    "_40612_",
    "_40613_",
    "_40614_",
    "_40616_",
    "_40618_",
    "_40620_",
    "_40622_",
    "_40624_",
    "_40626_",
    "_40628_",
    "_40630_",
    "_40631_",
    "_40632_",
    "_40634_",
    "_40636_",
    "_40638_",
    "_40640_",
    "_40642_",
    "_40644_",
    "_40646_",
    "_40648_",
    "_40650_",
    "_40652_",
    "_40654_",
    "_40656_",
    "_40658_",
    "_40660_",
    "_40662_",
    "_40664_",
    "_40666_",
    "_40668_",
    "_40670_",
    "_40672_",
    "_40674_",
    "_40676_",
    "_40678_",
    "_40680_",
    "_40682_",
    "_40684_",
    "_40686_",
    "_40688_",
    "_40690_",
    "_40692_",
    "_40694_",
    "_40696_",
    "_40698_",
    "_40700_",
    "_40702_",
    "_40704_",
    "_40706_",
    "_40708_",
    "_40710_",
    "_40712_",
    "_40713_",
    "_40714_",
    "_40716_",
    "_40718_",
    "_40720_",
    "_40721_",
    "_40723_",
    "_40725_",
    "_40727_",
    "_40728_",
    "_40730_",
    "_40732_",
    "_40734_",
    "_54417_",
    "_54418_",
    "_54419_",
    "_54420_",
    "_54421_",
    "_54422_",
    "_54423_",
    "_54424_",
    "_54425_",
    "_54426_",
    "_54427_",
    "_54428_",
    "_54429_",
    "_54430_",
    "_54431_",
    "_54432_",
    "_54433_",
    "_54434_",
    "_54435_",
    "_54436_",
    "_54437_",
    "_54438_",
    "_54439_",
    "_54440_",
    "_56758_",
    "_56760_",
    "_56762_",
    "_56764_",
    "_56765_",
    "_56766_",
    "_56768_",
    "_56770_",
    "rebuffer1077",
    "rebuffer1078",
    "rebuffer1079",
    "rebuffer1080",
    "rebuffer1081",
    "rebuffer1207",
    "rebuffer1208",
    "rebuffer1209",
    "rebuffer1210",
    "rebuffer1211",
    "rebuffer1212",
    "rebuffer1213",
    "rebuffer1217",
    "rebuffer765",
    "rebuffer766",
    "rebuffer774",
    "rebuffer775",
    "rebuffer783",
    "rebuffer784",
    "rebuffer785",
    "rebuffer790",
    "rebuffer791",
    "rebuffer792",
    "rebuffer793",
    "rebuffer794",
    "rebuffer795",
    "rebuffer796",
    "rebuffer798",
    "rebuffer799",
    "rebuffer800",
    "rebuffer801",
    "rebuffer802",
    "rebuffer803",
    "rebuffer804",
    "rebuffer805",
    "rebuffer806",
    "rebuffer807",
    "rebuffer808",
    "rebuffer809",
    "rebuffer811",
    "rebuffer812",
    "rebuffer813",
    "rebuffer814",
    "rebuffer815",
    "rebuffer817",
    "rebuffer818",
    "rebuffer819",
    "rebuffer820",
    "rebuffer821",
    "rebuffer822",
    "rebuffer823",
    "rebuffer824",
    "rebuffer826",
    "rebuffer827",
    "rebuffer828",
    "rebuffer835",
    "remap1742",
    "remap1743",
    "remap1744",
    "remap1745",
    "remap1746",
    "remap1775",
]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The drop limit holds at SS and FF too: run power,ir with -D power_corner=SS and FF
[power]
corner = "$power_corner"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
reason = "the engine reset pin is asynchronous and is sampled by its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["chain_rst_n"]
to = ["u_chain_reset.stage1"]
reason = "the chain reset pin is asynchronous and is sampled by its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "the ring reset pin is asynchronous and is sampled by its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.snapshot_request", "u_cdc.status_request", "u_ring.snapshot_ack", "u_ring.status_ack"]
reason = "four-phase request and acknowledge levels of the snapshot and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_enable", "u_ring.transfer_copy_id", "u_ring.transfer_gain", "u_ring.transfer_shift",
        "u_ring.transfer_floor", "u_ring.transfer_min_conf", "u_ring.transfer_rect", "u_ring.transfer_tag"]
reason = "the transfer bank is held while the node's acknowledge is high, and the engine loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.status_data"]
reason = "the status hold register is held while the engine's request is high, and the node takes it only on the synchronized request"

# Own checks, each shown to fail on a planted fault. A fault in rtl/ reaches the
# patched copy through make eco-source, which applies the ECO's patches over it.
[[fault]]
patch = "tests/faults/chain_count_no_reset.patch"
build = "make eco-source ECO=min_conf"
command = "make xreset ECO=min_conf"
says = "XRESET FAIL"

# Hand-off views of release 1.1 kept in the repository, made by make views ECO=min_conf
[[rebuilt]]
committed = "views/dpd_min_conf/dpd.lef"
built = "build/dpd_min_conf/views/dpd.lef"

[[rebuilt]]
committed = "views/dpd_min_conf/dpd.pins"
built = "build/dpd_min_conf/views/dpd.pins"

[[rebuilt]]
committed = "views/dpd_min_conf/dpd_func_*.lib"
built = "build/dpd_min_conf/views/dpd_func_*.lib"

[[rebuilt]]
committed = "views/dpd_min_conf/dpd_shift_*.lib"
built = "build/dpd_min_conf/views/dpd_shift_*.lib"

[[fault]]
patch = "tests/faults/scan_en_untimed.patch"
command = "make scan-enable-report ECO=min_conf"
says = "scan-enable-report: FAILED"
needs = ["build/dpd_min_conf/final/dpd.def", "build/dpd_min_conf/final/dpd.spef"]

[[fault]]
patch = "tests/faults/floor_moves_after_cell.patch"
build = "make eco-source ECO=min_conf"
fails = "bench"

# Size of the ECO, as doc/plan.rst derives the bounds from the patch
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 1187

[[goal]]
figure = "nets_rerouted"
max = 2198
