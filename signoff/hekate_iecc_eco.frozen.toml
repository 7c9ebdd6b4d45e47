# written by scripts/eco_frozen_table from the change report of make eco
# (build/eco/reports/changed_cells.txt); rewrite it after a change of the ECO layout
[frozen]
start = "$build/flow/12_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "The ECO revision is the routed base with the cells of the changed logic added. New registers join their anchors' clock leaves, two base registers come back from synthesis under the name of the other reset form, and the listed base cells were removed from the changed logic or moved to make room (runs/eco_layout.rst)."
except = [
  # new registers
  "u_config.poison_enable[0]$_DFFE_PP_",
  "u_config.poison_enable[1]$_DFFE_PP_",
  "u_config.poison_enable[2]$_DFFE_PP_",
  "u_config.poison_enable[3]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[0]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[10]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[11]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[1]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[2]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[3]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[4]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[5]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[6]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[7]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[8]$_DFFE_PP_",
  "u_response_crossbar.refusal_count[9]$_DFFE_PP_",
  # renamed registers, base name then ECO name
  "u_port2.edge_rsp_credit$_SDFF_PP0_",
  "u_port2.edge_rsp_credit$_DFF_P_",
  "u_port3.edge_rsp_credit$_DFF_P_",
  "u_port3.edge_rsp_credit$_SDFF_PP0_",
  # base cells removed
  "_158240_",
  "_176483_",
  "_176498_",
  "_176500_",
  "_176959_",
  "_176961_",
  "_176962_",
  "_176988_",
  "_176993_",
  "_177010_",
  "_177059_",
  "_177076_",
  "_177081_",
  "_177103_",
  "_177128_",
  "_177131_",
  "_177137_",
  "_177138_",
  "_192341_",
  "_192871_",
  "_192875_",
  "_197199_",
  "_202608_",
  "_202720_",
  "_204858_",
  "_205036_",
  "_205313_",
  "_205354_",
  "_205357_",
  "_205521_",
  "_205527_",
  "_208185_",
  "_209796_",
  "_212653_",
  "_212656_",
  "_212812_",
  "_213101_",
  "_213102_",
  "_213871_",
  "_214289_",
  "_214290_",
  "_214910_",
  "_214912_",
  "_214913_",
  "_214991_",
  "_215110_",
  "_215111_",
  "_215114_",
  "_215157_",
  "_217269_",
  "_217292_",
  "_217299_",
  "_217413_",
  "_217414_",
  "_217418_",
  "_217426_",
  "_217427_",
  "_217606_",
  "_217855_",
  "_217862_",
  "_217863_",
  "_217872_",
  "_217885_",
  "_217892_",
  "_217893_",
  "_218007_",
  "_218010_",
  "_220165_",
  "_223136_",
  "_224042_",
  "_224078_",
  "_224096_",
  "_224130_",
  "_224133_",
  "_224177_",
  "_224462_",
  "_224558_",
  "_225014_",
  "_229220_",
  "_229224_",
  "_229231_",
  "_229232_",
  "_229237_",
  "_229238_",
  "_229283_",
  "_229429_",
  "_229431_",
  "_229450_",
  "_231034_",
  "_236004_",
  "_236007_",
  "_236751_",
  "_237396_",
  "_237397_",
  "_240042_",
  "_240073_",
  "_241732_",
  "_241733_",
  "_241734_",
  "_241735_",
  "rebuffer4194",
  "rebuffer13193",
  "rebuffer13194",
  "rebuffer13195",
  "rebuffer13196",
  "rebuffer13197",
  "rebuffer13198",
  "rebuffer13199",
  "rebuffer13200",
  "rebuffer13201",
  "rebuffer13202",
  "rebuffer13203",
  "rebuffer13204",
  "rebuffer13350",
  "rebuffer13353",
  "rebuffer13354",
  "rebuffer13355",
  "rebuffer13356",
  "rebuffer13357",
  "rebuffer13358",
  "rebuffer13359",
  "rebuffer13361",
  "rebuffer13394",
  "rebuffer13395",
  "rebuffer13407",
  "rebuffer13409",
  "rebuffer13410",
  "rebuffer13411",
  "rebuffer13412",
  "rebuffer13413",
  "rebuffer13414",
  "rebuffer13421",
  "rebuffer13436",
  "rebuffer13437",
  "rebuffer13439",
  "rebuffer13441",
  "rebuffer13448",
  "rebuffer13449",
  "rebuffer13450",
  "rebuffer13451",
  "rebuffer13452",
  "rebuffer13453",
  "rebuffer13455",
  "rebuffer13602",
  "rebuffer13603",
  "rebuffer13604",
  "rebuffer13605",
  "rebuffer17410",
  "rebuffer17411",
  "rebuffer17412",
  "rebuffer17413",
  "rebuffer17414",
  "rebuffer23117",
  "rebuffer23260",
  "rebuffer25231",
  "remap32791",
  "remap32893",
  "remap32894",
  "rebuffer35826",
  "remap36350",
  "remap36351",
  "remap36352",
  "remap36353",
  "remap36354",
  "remap37402",
  "rebuffer46198",
  "rebuffer46218",
  # base cells moved
  "_147667_",
  "_149141_",
  "_149713_",
  "_152004_",
  "_152675_",
  "_152808_",
  "_154040_",
  "_157630_",
  "_158245_",
  "_158249_",
  "_158257_",
  "_158260_",
  "_158264_",
  "_158574_",
  "_158744_",
  "_158796_",
  "_158798_",
  "_166108_",
  "_167216_",
  "_168142_",
  "_168417_",
  "_168449_",
  "_168450_",
  "_168627_",
  "_171962_",
  "_176496_",
  "_176678_",
  "_177019_",
  "_177073_",
  "_177077_",
  "_177079_",
  "_177105_",
  "_177164_",
  "_186866_",
  "_186986_",
  "_188486_",
  "_189027_",
  "_189697_",
  "_189765_",
  "_189769_",
  "_189771_",
  "_189923_",
  "_189971_",
  "_190461_",
  "_190767_",
  "_190822_",
  "_190897_",
  "_190903_",
  "_192118_",
  "_192119_",
  "_192122_",
  "_192954_",
  "_196818_",
  "_199285_",
  "_199302_",
  "_202314_",
  "_202730_",
  "_202733_",
  "_205124_",
  "_205134_",
  "_205322_",
  "_205524_",
  "_208274_",
  "_208647_",
  "_208742_",
  "_208987_",
  "_209506_",
  "_211572_",
  "_212602_",
  "_212661_",
  "_212811_",
  "_213134_",
  "_215107_",
  "_215108_",
  "_217249_",
  "_217270_",
  "_217279_",
  "_217340_",
  "_217836_",
  "_217871_",
  "_217874_",
  "_219570_",
  "_220170_",
  "_220441_",
  "_221388_",
  "_223129_",
  "_224082_",
  "_224097_",
  "_224170_",
  "_227863_",
  "_231858_",
  "_234848_",
  "_234971_",
  "_237153_",
  "_237154_",
  "hold42131",
  "hold47826",
  "hold48199",
  "hold48211",
  "hold50429",
  "hold50966",
  "hold51833",
  "hold52317",
  "hold52336",
  "hold55173",
  "rebuffer13223",
  "rebuffer13229",
  "rebuffer13501",
  "rebuffer13502",
  "rebuffer13558",
  "rebuffer13639",
  "rebuffer13682",
  "rebuffer17838",
  "rebuffer21717",
  "rebuffer22190",
  "rebuffer25332",
  "rebuffer34960",
  "rebuffer35295",
  "rebuffer46169",
  "rebuffer46184",
  "rebuffer7941",
  "rebuffer8894",
  "remap33230",
  "remap37407",
  "u_channel0.rsp_port[1]$_DFF_P_",
  "u_channel1.rsp_port[0]$_DFF_P_",
  "u_channel2.rsp_port[0]$_DFF_P_",
  "u_channel2.x1_tag[7]$_DFF_P_",
  "u_channel3.rsp_port[0]$_DFF_P_",
  "u_channel3.u_interleaver.pc_cmd_wdata[44]$_DFF_P_",
  "u_config.rsp_rdata[26]$_DFF_P__30211",
  "u_port0.rsp_credits[1]$_DFF_P_",
  "u_port2.g_entry[2].stored[171]$_DFF_P_",
  "u_port2.rsp_credits[3]$_DFF_P_",
  "u_response_crossbar.g_port[0].registered_grant[0]$_DFF_P_",
  "u_response_crossbar.g_port[0].registered_grant[2]$_DFF_P_",
  "u_response_crossbar.g_port[1].registered_grant[1]$_DFF_P_",
  "u_response_crossbar.g_port[3].registered_grant[3]$_DFF_P_",
]
