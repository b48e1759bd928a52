# Written by flow/sabine_corr/eco_patch.py (make eco-patch) from the patched synthesis.
[frozen]
start = "build/sabine_corr/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "_11426_",
  "_11427_",
  "_11429_",
  "_11437_",
  "_11439_",
  "_11440_",
  "_11441_",
  "_11442_",
  "_11443_",
  "_11444_",
  "_11445_",
  "_11446_",
  "_11447_",
  "_11448_",
  "_11449_",
  "_11450_",
  "_11451_",
  "_11452_",
  "_11454_",
  "_11455_",
  "_11456_",
  "_11457_",
  "_11458_",
  "_11459_",
  "_11462_",
  "_11463_",
  "_11464_",
  "_11465_",
  "_11467_",
  "_11468_",
  "_11469_",
  "_11470_",
  "_11471_",
  "_11472_",
  "_11473_",
  "_11474_",
  "_11477_",
  "_11478_",
  "_11479_",
  "_11480_",
  "_11481_",
  "_11482_",
  "_11483_",
  "_11484_",
  "_11487_",
  "_11488_",
  "_11489_",
  "_11490_",
  "_11491_",
  "_11492_",
  "_11493_",
  "_11495_",
  "_11496_",
  "_11717_",
  "_11722_",
  "_11723_",
  "_11725_",
  "_11726_",
  "_11727_",
  "_11728_",
  "_11729_",
  "_11730_",
  "_11731_",
  "_11734_",
  "_11735_",
  "_11737_",
  "_11738_",
  "_11740_",
  "_11741_",
  "_11743_",
  "_11744_",
  "_11745_",
  "_11746_",
  "_11748_",
  "_11749_",
  "_11750_",
  "_11752_",
  "_11753_",
  "_11755_",
  "_11756_",
  "_11757_",
  "_11758_",
  "_11759_",
  "_11760_",
  "_11761_",
  "_11762_",
  "_11763_",
  "_11764_",
  "_11767_",
  "_11768_",
  "_12029_",
  "_12258_",
  "_12265_",
  "_12267_",
  "_12268_",
  "_12269_",
  "_12270_",
  "_12272_",
  "_12274_",
  "_12276_",
  "_12279_",
  "_12280_",
  "_12281_",
  "_12282_",
  "_12283_",
  "_12284_",
  "_12285_",
  "_12286_",
  "_12287_",
  "_12288_",
  "_12289_",
  "_12292_",
  "_12294_",
  "_12295_",
  "_12296_",
  "_12298_",
  "_12299_",
  "_12300_",
  "_12303_",
  "_12304_",
  "_12305_",
  "_12306_",
  "_12309_",
  "_12310_",
  "_12311_",
  "_12312_",
  "_12313_",
  "_12314_",
  "_12315_",
  "_12316_",
  "_12318_",
  "_12320_",
  "_12322_",
  "_12325_",
  "load_slew14055",
  "load_slew14057",
  "load_slew14144",
  "load_slew15417",
  "load_slew15648",
  "load_slew19597",
  "rebuffer10144",
  "rebuffer10145",
  "rebuffer10147",
  "rebuffer10148",
  "rebuffer10151",
  "rebuffer10258",
  "rebuffer10259",
  "rebuffer10270",
  "rebuffer10271",
  "rebuffer10374",
  "rebuffer10376",
  "rebuffer10377",
  "rebuffer10762",
  "rebuffer11405",
  "rebuffer12032",
  "rebuffer12033",
  "rebuffer12036",
  "rebuffer12037",
  "rebuffer12038",
  "rebuffer12039",
  "rebuffer12193",
  "rebuffer12195",
  "rebuffer12196",
  "rebuffer13184",
  "rebuffer13185",
  "rebuffer13186",
  "rebuffer13261",
  "rebuffer13323",
  "rebuffer13372",
  "rebuffer13416",
  "rebuffer13420",
  "rebuffer13446",
  "rebuffer13447",
  "rebuffer13448",
  "rebuffer13467",
  "rebuffer13490",
  "rebuffer13786",
  "rebuffer13787",
  "rebuffer16281",
  "rebuffer16284",
  "rebuffer16285",
  "rebuffer16286",
  "rebuffer16287",
  "rebuffer16288",
  "rebuffer16420",
  "rebuffer16535",
  "rebuffer16669",
  "rebuffer17179",
  "rebuffer17181",
  "rebuffer17527",
  "rebuffer17661",
  "rebuffer17709",
  "rebuffer17837",
  "rebuffer17899",
  "rebuffer17900",
  "rebuffer17942",
  "rebuffer18051",
  "rebuffer2503",
  "rebuffer2504",
  "rebuffer2507",
  "rebuffer2508",
  "rebuffer2509",
  "rebuffer2511",
  "rebuffer2512",
  "rebuffer2542",
  "rebuffer2543",
  "rebuffer3110",
  "rebuffer3111",
  "rebuffer3112",
  "rebuffer3115",
  "rebuffer3126",
  "rebuffer3127",
  "rebuffer3128",
  "rebuffer3130",
  "rebuffer3132",
  "rebuffer3143",
  "rebuffer3144",
  "rebuffer3145",
  "rebuffer3529",
  "rebuffer3530",
  "rebuffer5871",
  "rebuffer7006",
  "rebuffer7008",
  "rebuffer7015",
  "rebuffer8484",
  "rebuffer8485",
  "rebuffer8957",
  "rebuffer8958",
  "rebuffer8959",
  "rebuffer9005",
  "rebuffer9007",
  "rebuffer9470",
  "rebuffer9910",
  "rebuffer9912",
  "rebuffer9913",
  "rebuffer9914",
  "rebuffer9915",
  "rebuffer9917",
  "remap18240",
  "remap18260",
  "remap18261",
  "remap18262",
  "remap18295",
  "remap18296",
  "remap18297",
  "remap18298",
  "remap18302",
  "remap18303",
  "remap18304",
  "remap18321",
  "remap18342",
  "remap18365",
  "remap18366",
  "remap18367",
  "remap18373",
  "remap18374",
  "remap18375",
  "remap18376",
  "remap18377",
  "remap18392",
  "remap18393",
  "remap18410",
  "remap18420",
  "remap18423",
  "remap18424",
  "remap18444",
  "remap18459",
  "remap18497",
  "remap18499",
  "remap18585",
  "remap18586",
  "remap18594",
  "remap18595",
  "remap18596",
  "remap18602",
  "remap18603",
  "remap18618",
  "remap18619",
  "u_registers.hold_threshold[0]$_DFFE_PP0P_",
  "u_registers.hold_threshold[10]$_DFFE_PP0P_",
  "u_registers.hold_threshold[11]$_DFFE_PP0P_",
  "u_registers.hold_threshold[12]$_DFFE_PP0P_",
  "u_registers.hold_threshold[13]$_DFFE_PP0P_",
  "u_registers.hold_threshold[14]$_DFFE_PP0P_",
  "u_registers.hold_threshold[15]$_DFFE_PP0P_",
  "u_registers.hold_threshold[1]$_DFFE_PP0P_",
  "u_registers.hold_threshold[2]$_DFFE_PP0P_",
  "u_registers.hold_threshold[3]$_DFFE_PP0P_",
  "u_registers.hold_threshold[4]$_DFFE_PP0P_",
  "u_registers.hold_threshold[5]$_DFFE_PP1P_",
  "u_registers.hold_threshold[6]$_DFFE_PP0P_",
  "u_registers.hold_threshold[7]$_DFFE_PP0P_",
  "u_registers.hold_threshold[8]$_DFFE_PP0P_",
  "u_registers.hold_threshold[9]$_DFFE_PP0P_",
  "u_tracker.head_hold_found[0]$_DFF_P_",
  "u_tracker.head_hold_found[1]$_DFF_P_",
  "u_tracker.head_hold_found[2]$_DFF_P_",
  "u_tracker.head_hold_found[3]$_DFF_P_",
  "u_tracker.queue_hold_detected[0]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[10]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[11]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[12]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[13]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[14]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[15]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[1]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[2]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[3]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[4]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[5]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[6]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[7]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[8]$_DFFE_PP_",
  "u_tracker.queue_hold_detected[9]$_DFFE_PP_",
  "eco1_clock_10",
]
reason = "ECO 1 removes 278 frozen cells whose logic the patch replaced and nothing else reads, adds 36 registers to the gated clock nets of their groups, and adds 1 leaf driver beside a leaf that the new registers would fill past the clock slew limit"
