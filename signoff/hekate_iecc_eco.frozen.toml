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
  "u_port1.edge_rsp_credit$_SDFF_PP0_",
  "u_port1.edge_rsp_credit$_DFF_P_",
  "u_port2.edge_rsp_credit$_DFF_P_",
  "u_port2.edge_rsp_credit$_SDFF_PP0_",
  # base cells removed
  "_167012_",
  "_181886_",
  "_181890_",
  "_181892_",
  "_181938_",
  "_185815_",
  "_186156_",
  "_186399_",
  "_186401_",
  "_186402_",
  "_191285_",
  "_192859_",
  "_192864_",
  "_193000_",
  "_193020_",
  "_193022_",
  "_193023_",
  "_193024_",
  "_193026_",
  "_193027_",
  "_193051_",
  "_193056_",
  "_193087_",
  "_193089_",
  "_193167_",
  "_193169_",
  "_193171_",
  "_193173_",
  "_193259_",
  "_194140_",
  "_196894_",
  "_197160_",
  "_200224_",
  "_200243_",
  "_200244_",
  "_200246_",
  "_200247_",
  "_200255_",
  "_201478_",
  "_201549_",
  "_201567_",
  "_203805_",
  "_203908_",
  "_204126_",
  "_204139_",
  "_205511_",
  "_205520_",
  "_206438_",
  "_206482_",
  "_206489_",
  "_206571_",
  "_206577_",
  "_206578_",
  "_206579_",
  "_207400_",
  "_209984_",
  "_210643_",
  "_210768_",
  "_211664_",
  "_217318_",
  "_217319_",
  "_226084_",
  "_226085_",
  "_226086_",
  "_226087_",
  "rebuffer8193",
  "remap34121",
  "remap35229",
  "remap35230",
  "remap37502",
  "remap37523",
  "hold50406",
  "hold53048",
  # base cells moved
  "_145401_",
  "_147117_",
  "_153291_",
  "_157470_",
  "_159198_",
  "_161334_",
  "_161806_",
  "_161808_",
  "_162041_",
  "_167650_",
  "_167654_",
  "_167663_",
  "_167958_",
  "_169820_",
  "_172875_",
  "_175255_",
  "_178118_",
  "_178123_",
  "_178155_",
  "_184376_",
  "_186395_",
  "_190698_",
  "_190708_",
  "_191266_",
  "_191996_",
  "_193192_",
  "_193254_",
  "_193260_",
  "_193262_",
  "_193267_",
  "_193988_",
  "_200958_",
  "_201001_",
  "_201018_",
  "_201149_",
  "_202428_",
  "_202440_",
  "_205522_",
  "_205527_",
  "_207466_",
  "_209571_",
  "_212969_",
  "_216438_",
  "_216439_",
  "hold52526",
  "load_slew30286",
  "load_slew30365",
  "rebuffer11694",
  "rebuffer11787",
  "rebuffer11791",
  "rebuffer12734",
  "rebuffer12744",
  "rebuffer12777",
  "rebuffer15044",
  "rebuffer19106",
  "rebuffer20571",
  "rebuffer21744",
  "rebuffer24348",
  "rebuffer8011",
  "rebuffer8595",
  "remap35111",
  "remap37503",
  "scan_enable_buffer_0_1021",
  "u_channel0.g_input[0].stored_wdata[248]$_DFF_P_",
  "u_channel1.g_input[0].stored_wdata[129]$_DFF_P_",
  "u_channel1.g_input[1].stored_wdata[100]$_DFF_P_",
  "u_channel2.g_input[0].stored_addr[2]$_DFF_P_",
  "u_channel2.g_input[1].stored_addr[3]$_DFF_P_",
  "u_channel2.x1_tag[4]$_DFF_P_",
  "u_channel3.g_input[1].stored_addr[2]$_DFF_P_",
]
