  logic [3:0] noc_req_valid;
  logic [3:0][1:0] noc_req_op;
  logic [3:0][28:0] noc_req_addr;
  logic [3:0][255:0] noc_req_wdata;
  logic [3:0][31:0] noc_req_be;
  logic [3:0][7:0] noc_req_tag;
  logic [3:0] noc_req_credit;
  logic [3:0] noc_rsp_valid;
  logic [3:0][255:0] noc_rsp_rdata;
  logic [3:0][7:0] noc_rsp_tag;
  logic [3:0][1:0] noc_rsp_status;
  logic [3:0] noc_rsp_poison;
  logic [3:0] noc_rsp_credit;

  logic [3:0] pc_cmd_valid;
  logic [3:0] pc_cmd_ready;
  logic [3:0] pc_cmd_write;
  logic [3:0] pc_cmd_check;
  logic [3:0][26:0] pc_cmd_addr;
  logic [3:0][255:0] pc_cmd_wdata;
  logic [3:0] pc_rd_valid;
  logic [3:0] pc_rd_ready;
  logic [3:0][255:0] pc_rd_data;

  hekate_iecc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .noc0_req_valid(noc_req_valid[0]),
    .noc0_req_op(noc_req_op[0]),
    .noc0_req_addr(noc_req_addr[0]),
    .noc0_req_wdata(noc_req_wdata[0]),
    .noc0_req_be(noc_req_be[0]),
    .noc0_req_tag(noc_req_tag[0]),
    .noc0_req_credit(noc_req_credit[0]),
    .noc0_rsp_valid(noc_rsp_valid[0]),
    .noc0_rsp_rdata(noc_rsp_rdata[0]),
    .noc0_rsp_tag(noc_rsp_tag[0]),
    .noc0_rsp_status(noc_rsp_status[0]),
    .noc0_rsp_poison(noc_rsp_poison[0]),
    .noc0_rsp_credit(noc_rsp_credit[0]),
    .noc1_req_valid(noc_req_valid[1]),
    .noc1_req_op(noc_req_op[1]),
    .noc1_req_addr(noc_req_addr[1]),
    .noc1_req_wdata(noc_req_wdata[1]),
    .noc1_req_be(noc_req_be[1]),
    .noc1_req_tag(noc_req_tag[1]),
    .noc1_req_credit(noc_req_credit[1]),
    .noc1_rsp_valid(noc_rsp_valid[1]),
    .noc1_rsp_rdata(noc_rsp_rdata[1]),
    .noc1_rsp_tag(noc_rsp_tag[1]),
    .noc1_rsp_status(noc_rsp_status[1]),
    .noc1_rsp_poison(noc_rsp_poison[1]),
    .noc1_rsp_credit(noc_rsp_credit[1]),
    .noc2_req_valid(noc_req_valid[2]),
    .noc2_req_op(noc_req_op[2]),
    .noc2_req_addr(noc_req_addr[2]),
    .noc2_req_wdata(noc_req_wdata[2]),
    .noc2_req_be(noc_req_be[2]),
    .noc2_req_tag(noc_req_tag[2]),
    .noc2_req_credit(noc_req_credit[2]),
    .noc2_rsp_valid(noc_rsp_valid[2]),
    .noc2_rsp_rdata(noc_rsp_rdata[2]),
    .noc2_rsp_tag(noc_rsp_tag[2]),
    .noc2_rsp_status(noc_rsp_status[2]),
    .noc2_rsp_poison(noc_rsp_poison[2]),
    .noc2_rsp_credit(noc_rsp_credit[2]),
    .noc3_req_valid(noc_req_valid[3]),
    .noc3_req_op(noc_req_op[3]),
    .noc3_req_addr(noc_req_addr[3]),
    .noc3_req_wdata(noc_req_wdata[3]),
    .noc3_req_be(noc_req_be[3]),
    .noc3_req_tag(noc_req_tag[3]),
    .noc3_req_credit(noc_req_credit[3]),
    .noc3_rsp_valid(noc_rsp_valid[3]),
    .noc3_rsp_rdata(noc_rsp_rdata[3]),
    .noc3_rsp_tag(noc_rsp_tag[3]),
    .noc3_rsp_status(noc_rsp_status[3]),
    .noc3_rsp_poison(noc_rsp_poison[3]),
    .noc3_rsp_credit(noc_rsp_credit[3]),
    .pc0_cmd_valid(pc_cmd_valid[0]),
    .pc0_cmd_ready(pc_cmd_ready[0]),
    .pc0_cmd_write(pc_cmd_write[0]),
    .pc0_cmd_check(pc_cmd_check[0]),
    .pc0_cmd_addr(pc_cmd_addr[0]),
    .pc0_cmd_wdata(pc_cmd_wdata[0]),
    .pc0_rd_valid(pc_rd_valid[0]),
    .pc0_rd_ready(pc_rd_ready[0]),
    .pc0_rd_data(pc_rd_data[0]),
    .pc1_cmd_valid(pc_cmd_valid[1]),
    .pc1_cmd_ready(pc_cmd_ready[1]),
    .pc1_cmd_write(pc_cmd_write[1]),
    .pc1_cmd_check(pc_cmd_check[1]),
    .pc1_cmd_addr(pc_cmd_addr[1]),
    .pc1_cmd_wdata(pc_cmd_wdata[1]),
    .pc1_rd_valid(pc_rd_valid[1]),
    .pc1_rd_ready(pc_rd_ready[1]),
    .pc1_rd_data(pc_rd_data[1]),
    .pc2_cmd_valid(pc_cmd_valid[2]),
    .pc2_cmd_ready(pc_cmd_ready[2]),
    .pc2_cmd_write(pc_cmd_write[2]),
    .pc2_cmd_check(pc_cmd_check[2]),
    .pc2_cmd_addr(pc_cmd_addr[2]),
    .pc2_cmd_wdata(pc_cmd_wdata[2]),
    .pc2_rd_valid(pc_rd_valid[2]),
    .pc2_rd_ready(pc_rd_ready[2]),
    .pc2_rd_data(pc_rd_data[2]),
    .pc3_cmd_valid(pc_cmd_valid[3]),
    .pc3_cmd_ready(pc_cmd_ready[3]),
    .pc3_cmd_write(pc_cmd_write[3]),
    .pc3_cmd_check(pc_cmd_check[3]),
    .pc3_cmd_addr(pc_cmd_addr[3]),
    .pc3_cmd_wdata(pc_cmd_wdata[3]),
    .pc3_rd_valid(pc_rd_valid[3]),
    .pc3_rd_ready(pc_rd_ready[3]),
    .pc3_rd_data(pc_rd_data[3])
  );
