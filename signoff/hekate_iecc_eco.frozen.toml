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
  "_165130_",
  "_165641_",
  "_165645_",
  "_165672_",
  "_165675_",
  "_165679_",
  "_165682_",
  "_165686_",
  "_165689_",
  "_166474_",
  "_184952_",
  "_184953_",
  "_185141_",
  "_185143_",
  "_185200_",
  "_185202_",
  "_185204_",
  "_185953_",
  "_185976_",
  "_186001_",
  "_186232_",
  "_201503_",
  "_201577_",
  "_214024_",
  "_214030_",
  "_214031_",
  "_214032_",
  "_214287_",
  "_214288_",
  "_214289_",
  "_214297_",
  "_214298_",
  "_214299_",
  "_214300_",
  "_214301_",
  "_214303_",
  "_214304_",
  "_214306_",
  "_214307_",
  "_214308_",
  "_214309_",
  "_214317_",
  "_214337_",
  "_214364_",
  "_218957_",
  "_218985_",
  "_219958_",
  "_219989_",
  "_222182_",
  "_222199_",
  "_222202_",
  "_222203_",
  "_222205_",
  "_222207_",
  "_222209_",
  "_222279_",
  "_222280_",
  "_222302_",
  "_223108_",
  "_223340_",
  "_223466_",
  "_226156_",
  "_226221_",
  "_226525_",
  "_226536_",
  "_226542_",
  "_227099_",
  "_227433_",
  "_229331_",
  "_229381_",
  "_229382_",
  "_229407_",
  "_229418_",
  "_231355_",
  "_231357_",
  "_231358_",
  "_231405_",
  "_231419_",
  "_231576_",
  "_231665_",
  "_231762_",
  "_231765_",
  "_232521_",
  "_232527_",
  "_232533_",
  "_232564_",
  "_232822_",
  "_232823_",
  "_232826_",
  "_235470_",
  "_236942_",
  "_236944_",
  "_243118_",
  "_243129_",
  "_255002_",
  "_255003_",
  "_255004_",
  "_255005_",
  "rebuffer13661",
  "rebuffer13663",
  "rebuffer13664",
  "rebuffer13665",
  "rebuffer13666",
  "rebuffer13667",
  "rebuffer13668",
  "rebuffer13669",
  "rebuffer13670",
  "rebuffer13671",
  "rebuffer13672",
  "rebuffer13673",
  "rebuffer13674",
  "rebuffer13675",
  "rebuffer13723",
  "rebuffer13724",
  "rebuffer13725",
  "rebuffer13726",
  "rebuffer13727",
  "rebuffer13728",
  "rebuffer13729",
  "rebuffer13730",
  "rebuffer13731",
  "rebuffer13732",
  "rebuffer13733",
  "rebuffer13735",
  "rebuffer13736",
  "rebuffer13737",
  "rebuffer13738",
  "rebuffer13739",
  "rebuffer13740",
  "rebuffer13830",
  "rebuffer13831",
  "rebuffer13836",
  "rebuffer13843",
  "rebuffer13845",
  "rebuffer13846",
  "rebuffer13847",
  "rebuffer13848",
  "rebuffer13849",
  "rebuffer13850",
  "rebuffer13851",
  "rebuffer13852",
  "rebuffer13853",
  "rebuffer13855",
  "rebuffer13856",
  "rebuffer13857",
  "rebuffer13858",
  "rebuffer13869",
  "rebuffer13870",
  "rebuffer13942",
  "rebuffer13944",
  "rebuffer13946",
  "rebuffer13947",
  "rebuffer13948",
  "rebuffer13949",
  "rebuffer13950",
  "rebuffer13951",
  "rebuffer13952",
  "rebuffer13953",
  "rebuffer13954",
  "rebuffer13955",
  "rebuffer13956",
  "rebuffer13957",
  "rebuffer15588",
  "rebuffer16960",
  "rebuffer16966",
  "rebuffer24601",
  "remap37002",
  "remap37003",
  "remap37004",
  "rebuffer37788",
  "remap38043",
  "remap38044",
  "rebuffer38399",
  "remap40374",
  "remap40376",
  "remap40397",
  "remap40433",
  "remap40434",
  "remap40485",
  # base cells moved
  "_154613_",
  "_165026_",
  "_165218_",
  "_165482_",
  "_165538_",
  "_165544_",
  "_165585_",
  "_165589_",
  "_165622_",
  "_165630_",
  "_165635_",
  "_165652_",
  "_165658_",
  "_165660_",
  "_165681_",
  "_165683_",
  "_166368_",
  "_166375_",
  "_166401_",
  "_175920_",
  "_176886_",
  "_177523_",
  "_177971_",
  "_178180_",
  "_180406_",
  "_181547_",
  "_181771_",
  "_184941_",
  "_184945_",
  "_185004_",
  "_185131_",
  "_185135_",
  "_185149_",
  "_185152_",
  "_185191_",
  "_185208_",
  "_185453_",
  "_186025_",
  "_186235_",
  "_186238_",
  "_186248_",
  "_186249_",
  "_190772_",
  "_192809_",
  "_195095_",
  "_196594_",
  "_198084_",
  "_201623_",
  "_201629_",
  "_201631_",
  "_201636_",
  "_201638_",
  "_204142_",
  "_204143_",
  "_204970_",
  "_204974_",
  "_204975_",
  "_207045_",
  "_207891_",
  "_207979_",
  "_207986_",
  "_208188_",
  "_208191_",
  "_209634_",
  "_209681_",
  "_209759_",
  "_209815_",
  "_212202_",
  "_212323_",
  "_212872_",
  "_212879_",
  "_214338_",
  "_216034_",
  "_217278_",
  "_218959_",
  "_218961_",
  "_219619_",
  "_219938_",
  "_221554_",
  "_222180_",
  "_222198_",
  "_222206_",
  "_222234_",
  "_222276_",
  "_226157_",
  "_226474_",
  "_226543_",
  "_227114_",
  "_227195_",
  "_228735_",
  "_229343_",
  "_229367_",
  "_229379_",
  "_231364_",
  "_231369_",
  "_231374_",
  "_231375_",
  "_232510_",
  "_232562_",
  "_232563_",
  "_236949_",
  "_241271_",
  "_244125_",
  "rebuffer13787",
  "rebuffer13939",
  "rebuffer1630",
  "rebuffer1923",
  "rebuffer23113",
  "rebuffer24540",
  "rebuffer36036",
  "rebuffer740",
  "remap40192",
  "remap40211",
  "remap40576",
  "remap40577",
  "u_channel0.rsp_port[1]$_DFF_P_",
  "u_channel0.rsp_valid$_DFFE_PP_",
  "u_channel1.g_input[0].stored_wdata[82]$_DFF_P_",
  "u_channel1.rsp_port[1]$_DFF_P_",
  "u_channel2.g_input[0].stored_tag[3]$_DFF_P_",
  "u_channel2.g_input[1].stored_tag[4]$_DFF_P_",
  "u_channel2.rsp_port[1]$_DFF_P_",
  "u_channel3.g_input[0].stored_addr[21]$_DFF_P_",
  "u_config.g_counter[3].corrected[6]$_DFF_P_",
  "u_config.g_link_control[2].gap[2]$_DFF_P_",
  "u_port3.g_entry[0].stored[148]$_DFF_P_",
  "u_response_crossbar.g_port[1].registered_grant[0]$_DFF_P_",
  "u_response_crossbar.g_port[2].registered_grant[1]$_DFF_P_",
  "u_response_crossbar.g_port[3].registered_grant[1]$_DFF_P_",
]
