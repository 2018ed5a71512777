# Masbaton-SEQ A2 frozen table, written by flow/eco_frozen.py from the ECO plan; do not edit

[frozen]
start = "build/$start/masbaton_seq.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]
except = [
  "_053425_",
  "_053426_",
  "_053427_",
  "_053428_",
  "_053429_",
  "_053430_",
  "_053431_",
  "_053432_",
  "_053433_",
  "_053434_",
  "_053435_",
  "_053436_",
  "_053487_",
  "_053488_",
  "_053489_",
  "_053490_",
  "_053491_",
  "_053492_",
  "_053493_",
  "_053494_",
  "_053495_",
  "_053496_",
  "_053497_",
  "_053498_",
  "_054785_",
  "_054786_",
  "_054787_",
  "_054788_",
  "_054818_",
  "_054822_",
  "_054825_",
  "_054826_",
  "_054830_",
  "_054833_",
  "_054834_",
  "_054835_",
  "_055284_",
  "_055288_",
  "_055289_",
  "_055290_",
  "_055291_",
  "_055292_",
  "_055293_",
  "_055294_",
  "_055296_",
  "_055297_",
  "_055298_",
  "_056829_",
  "_056830_",
  "_057191_",
  "_057192_",
  "_057193_",
  "_057194_",
  "_057195_",
  "_057196_",
  "_059259_",
  "_059260_",
  "_059261_",
  "_059262_",
  "_059263_",
  "_059326_",
  "_059331_",
  "_059338_",
  "_059344_",
  "_059349_",
  "_059350_",
  "_059354_",
  "_059359_",
  "_059364_",
  "_059373_",
  "_059374_",
  "_059375_",
  "_059376_",
  "_059377_",
  "_059452_",
  "_059458_",
  "_059462_",
  "_059463_",
  "_059466_",
  "_059467_",
  "_059470_",
  "_059471_",
  "_059474_",
  "_059475_",
  "_059478_",
  "_059479_",
  "_059483_",
  "_059484_",
  "_060250_",
  "_060251_",
  "_060253_",
  "_060254_",
  "_060255_",
  "_060256_",
  "_060257_",
  "_060259_",
  "_060262_",
  "_060264_",
  "_060266_",
  "_060270_",
  "_060274_",
  "_060275_",
  "_060276_",
  "_060277_",
  "_060280_",
  "_060281_",
  "_060283_",
  "_060284_",
  "_060286_",
  "_060287_",
  "_060288_",
  "_060292_",
  "_060293_",
  "_060297_",
  "_060298_",
  "_060299_",
  "_060301_",
  "_060302_",
  "_060303_",
  "_060305_",
  "_060306_",
  "_060307_",
  "_060308_",
  "_060309_",
  "_060415_",
  "_060416_",
  "_060417_",
  "_060418_",
  "_060419_",
  "_060420_",
  "_060421_",
  "_060422_",
  "_060423_",
  "_060424_",
  "_060425_",
  "_060426_",
  "_060427_",
  "_060428_",
  "_060429_",
  "_060612_",
  "_060613_",
  "_060614_",
  "_060615_",
  "_062329_",
  "_062330_",
  "_062331_",
  "_062662_",
  "_062663_",
  "_062664_",
  "_062665_",
  "_062666_",
  "_062667_",
  "_062668_",
  "_062670_",
  "_062671_",
  "_062672_",
  "_062673_",
  "_062674_",
  "_062675_",
  "_062676_",
  "_063211_",
  "_063255_",
  "_063256_",
  "_063269_",
  "_063270_",
  "_063273_",
  "_063274_",
  "_063275_",
  "_063276_",
  "_063985_",
  "fanout22577",
  "load_slew21637",
  "load_slew21743",
  "load_slew21746",
  "load_slew22031",
  "load_slew22234",
  "load_slew22308",
  "load_slew23470",
  "load_slew26611",
  "load_slew29061",
  "rebuffer10583",
  "rebuffer10586",
  "rebuffer10588",
  "rebuffer10953",
  "rebuffer11360",
  "rebuffer11915",
  "rebuffer11916",
  "rebuffer11917",
  "rebuffer11918",
  "rebuffer11919",
  "rebuffer11920",
  "rebuffer12458",
  "rebuffer12839",
  "rebuffer12841",
  "rebuffer12842",
  "rebuffer13223",
  "rebuffer18492",
  "rebuffer19554",
  "rebuffer19625",
  "rebuffer19846",
  "rebuffer19954",
  "rebuffer19955",
  "rebuffer19956",
  "rebuffer19959",
  "rebuffer24062",
  "rebuffer24064",
  "rebuffer8513",
  "rebuffer8583",
  "rebuffer8584",
  "rebuffer8816",
  "rebuffer8818",
  "rebuffer8824",
  "rebuffer8831",
  "rebuffer8835",
  "rebuffer8838",
  "rebuffer8839",
  "rebuffer8842",
  "rebuffer8845",
  "rebuffer8855",
  "rebuffer9618",
  "rebuffer9620",
  "remap24421",
  "remap24487",
  "remap24500",
  "remap24514",
  "remap24515",
  "remap24516",
  "remap24517",
  "remap24593",
  "remap24594",
  "u_dma.current_fenced[0]$_DFF_PP0_",
  "u_dma.current_fenced[1]$_DFF_PP0_",
  "u_dma.front_fenced[0]$_DFF_PP0_",
  "u_dma.front_fenced[1]$_DFF_PP0_",
  "u_dma.front_index[0]$_DFFE_PP0P_",
  "u_dma.front_index[1]$_DFFE_PP0P_",
  "u_dma.front_index[2]$_DFFE_PP0P_",
  "u_dma.front_index[3]$_DFFE_PP0P_",
  "u_dma.front_reads[0][0]$_DFF_PP0_",
  "u_dma.front_reads[0][1]$_DFF_PP0_",
  "u_dma.front_reads[0][2]$_DFF_PP0_",
  "u_dma.front_reads[1][0]$_DFF_PP0_",
  "u_dma.front_reads[1][1]$_DFF_PP0_",
  "u_dma.front_reads[1][2]$_DFF_PP0_",
  "u_dma.front_request[0]$_DFFE_PP0P_",
  "u_dma.front_request[10]$_DFFE_PP0P_",
  "u_dma.front_request[11]$_DFFE_PP0P_",
  "u_dma.front_request[12]$_DFFE_PP0P_",
  "u_dma.front_request[13]$_DFFE_PP0P_",
  "u_dma.front_request[14]$_DFFE_PP0P_",
  "u_dma.front_request[1]$_DFFE_PP0P_",
  "u_dma.front_request[2]$_DFFE_PP0P_",
  "u_dma.front_request[3]$_DFFE_PP0P_",
  "u_dma.front_request[4]$_DFFE_PP0P_",
  "u_dma.front_request[5]$_DFFE_PP0P_",
  "u_dma.front_request[6]$_DFFE_PP0P_",
  "u_dma.front_request[7]$_DFFE_PP0P_",
  "u_dma.front_request[8]$_DFFE_PP0P_",
  "u_dma.front_request[9]$_DFFE_PP0P_",
  "u_dma.front_tile[0]$_DFFE_PP0P_",
  "u_dma.front_tile[1]$_DFFE_PP0P_",
  "u_dma.front_valid$_DFFE_PP0P_",
  "u_dma.front_writes[0][0]$_DFF_PP0_",
  "u_dma.front_writes[0][1]$_DFF_PP0_",
  "u_dma.front_writes[0][2]$_DFF_PP0_",
  "u_dma.front_writes[1][0]$_DFF_PP0_",
  "u_dma.front_writes[1][1]$_DFF_PP0_",
  "u_dma.front_writes[1][2]$_DFF_PP0_",
  "u_dma.g_bank[0].kind_fence[0]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_fence[1]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_store[0]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_store[1]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_valid[0]$_DFFE_PP0P_",
  "u_dma.g_bank[0].kind_valid[1]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_fence[0]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_fence[1]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_store[0]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_store[1]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_valid[0]$_DFFE_PP0P_",
  "u_dma.g_bank[1].kind_valid[1]$_DFFE_PP0P_",
  "u_dma.hold_row[0][0]$_DFFE_PP0P_",
  "u_dma.hold_row[0][1]$_DFFE_PP0P_",
  "u_dma.hold_row[0][2]$_DFFE_PP0P_",
  "u_dma.hold_row[0][3]$_DFFE_PP0P_",
  "u_dma.hold_row[0][4]$_DFFE_PP0P_",
  "u_dma.hold_row[0][5]$_DFFE_PP0P_",
  "u_dma.hold_row[0][6]$_DFFE_PP0P_",
  "u_dma.hold_row[0][7]$_DFFE_PP0P_",
  "u_dma.hold_row[1][0]$_DFFE_PP0P_",
  "u_dma.hold_row[1][1]$_DFFE_PP0P_",
  "u_dma.hold_row[1][2]$_DFFE_PP0P_",
  "u_dma.hold_row[1][3]$_DFFE_PP0P_",
  "u_dma.hold_row[1][4]$_DFFE_PP0P_",
  "u_dma.hold_row[1][5]$_DFFE_PP0P_",
  "u_dma.hold_row[1][6]$_DFFE_PP0P_",
  "u_dma.hold_row[1][7]$_DFFE_PP0P_",
  "u_dma.load_tile[0]$_DFF_PP0_",
  "u_dma.load_tile[1]$_DFF_PP0_",
  "u_dma.port_tile[0]$_DFFE_PP0P_",
  "u_dma.port_tile[1]$_DFFE_PP0P_",
  "u_dma.read_area$_DFFE_PP0P_",
  "u_dma.read_index[0]$_DFFE_PP0P_",
  "u_dma.read_index[1]$_DFFE_PP0P_",
  "u_dma.read_index[2]$_DFFE_PP0P_",
  "u_dma.read_index[3]$_DFFE_PP0P_",
  "u_dma.read_issued[0]$_DFF_PP0_",
  "u_dma.read_issued[1]$_DFF_PP0_",
  "u_dma.read_ready[0]$_DFF_PP0_",
  "u_dma.read_ready[1]$_DFF_PP0_",
  "u_dma.stage1_index[0]$_DFF_PP0_",
  "u_dma.stage1_index[1]$_DFF_PP0_",
  "u_dma.stage1_index[2]$_DFF_PP0_",
  "u_dma.stage1_index[3]$_DFF_PP0_",
  "u_dma.stage1_slot[0]$_DFF_PP0_",
  "u_dma.stage1_slot[1]$_DFF_PP0_",
  "u_dma.stage1_slot[2]$_DFF_PP0_",
  "u_dma.stage1_slot[3]$_DFF_PP0_",
  "u_dma.stage1_slot[4]$_DFF_PP0_",
  "u_dma.stage1_slot[5]$_DFF_PP0_",
  "u_dma.stage1_tile[0]$_DFF_PP0_",
  "u_dma.stage1_tile[1]$_DFF_PP0_",
  "u_dma.stage1_valid$_DFF_PP0_",
  "u_dma.stage2_index[2]$_DFF_PP0_",
  "u_dma.stage2_index[3]$_DFF_PP0_",
  "u_dma.stage2_slot[0]$_DFF_PP0_",
  "u_dma.stage2_slot[1]$_DFF_PP0_",
  "u_dma.stage2_slot[2]$_DFF_PP0_",
  "u_dma.stage2_slot[3]$_DFF_PP0_",
  "u_dma.stage2_slot[4]$_DFF_PP0_",
  "u_dma.stage2_slot[5]$_DFF_PP0_",
  "u_dma.stage2_tile[0]$_DFF_PP0_",
  "u_dma.stage2_tile[1]$_DFF_PP0_",
  "u_dma.stage3_index[2]$_DFF_PP0_",
  "u_dma.stage3_index[3]$_DFF_PP0_",
  "u_dma.stage3_slot[0]$_DFF_PP0_",
  "u_dma.stage3_slot[1]$_DFF_PP0_",
  "u_dma.stage3_slot[2]$_DFF_PP0_",
  "u_dma.stage3_slot[3]$_DFF_PP0_",
  "u_dma.stage3_slot[4]$_DFF_PP0_",
  "u_dma.stage3_slot[5]$_DFF_PP0_",
  "u_xbar.g_store_target[0].u_arbiter.tile_served[0]$_DFFE_PP0P_",
  "u_xbar.g_store_target[0].u_arbiter.tile_served[1]$_DFFE_PP0P_",
  "u_xbar.g_store_target[0].u_arbiter.tile_served[2]$_DFFE_PP0P_",
  "u_xbar.g_store_target[1].u_arbiter.tile_served[0]$_DFFE_PP0P_",
  "u_xbar.g_store_target[1].u_arbiter.tile_served[1]$_DFFE_PP0P_",
  "u_xbar.g_store_target[1].u_arbiter.tile_served[2]$_DFFE_PP0P_",
  "eco_a2_clock_leaf_*",
]
reason = "A2 is a functional ECO on the routed A layout: it removes the 230 cells whose logic the change replaces or leaves without loads, and puts its 116 new flops and 0 moved flops on their unit's gated clock, on new leaves of that tree where the planned leaf is full or far; every other A cell, the ports, pins, pin order, outline and the rest of the clock tree stay"
