`timescale 1ps/1ps
module ite_xprop_tb;

  localparam int CORE_PERIOD = 1111;
  localparam int MESH_PERIOD = 1000;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLED_CYCLES = 8;       // the shortest core reset the interface allows
  localparam int RUN_CYCLES = 400;
  localparam int MESH_RESET_CYCLES = 8;
  localparam int MESH_SETTLED_CYCLES = 4;

  logic clk = 1'b0;
  logic mesh_clk = 1'b0;
  logic rst_n = 1'b0;
  logic mesh_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(MESH_PERIOD / 2) mesh_clk = ~mesh_clk;

  // CHANNEL LINKS
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][2:0]  rsp_op;
  logic [3:0][5:0]  rsp_tag;
  logic [3:0][27:0] rsp_addr;
  logic [3:0][63:0] rsp_data;
  logic [3:0][5:0]  rsp_minor;
  logic [3:0][2:0]  rsp_status;
  logic [3:0]       rsp_last;

  // PAD LINK, MESH, MONITOR AND SCAN
  logic        pad_req_valid;
  logic [7:0]  pad_req_id;
  logic [7:0]  pad_req_key;
  logic [29:0] pad_req_addr;
  logic [63:0] pad_req_ctr;
  logic        pad_alarm;
  logic [4:0]  pad_alarm_src;
  logic        mesh_out_valid;
  logic [287:0] mesh_out_data;
  logic [3:0]  pmu_ord_query;
  logic [3:0]  pmu_ord_answer;
  logic [3:0]  pmu_ord_conflict;
  logic [37:0] scan_out;

  ite_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .mesh_clk(mesh_clk),
    .mesh_rst_n(mesh_rst_n),
    .ch0_req_valid(1'b0), .ch0_req_ready(req_ready[0]), .ch0_req_op(3'd0), .ch0_req_tag(6'd0),
    .ch0_req_addr(28'd0), .ch0_req_data(64'd0), .ch0_req_last(1'b0),
    .ch0_rsp_valid(rsp_valid[0]), .ch0_rsp_ready(1'b1), .ch0_rsp_op(rsp_op[0]), .ch0_rsp_tag(rsp_tag[0]),
    .ch0_rsp_addr(rsp_addr[0]), .ch0_rsp_data(rsp_data[0]), .ch0_rsp_minor(rsp_minor[0]),
    .ch0_rsp_status(rsp_status[0]), .ch0_rsp_last(rsp_last[0]),
    .ch1_req_valid(1'b0), .ch1_req_ready(req_ready[1]), .ch1_req_op(3'd0), .ch1_req_tag(6'd0),
    .ch1_req_addr(28'd0), .ch1_req_data(64'd0), .ch1_req_last(1'b0),
    .ch1_rsp_valid(rsp_valid[1]), .ch1_rsp_ready(1'b1), .ch1_rsp_op(rsp_op[1]), .ch1_rsp_tag(rsp_tag[1]),
    .ch1_rsp_addr(rsp_addr[1]), .ch1_rsp_data(rsp_data[1]), .ch1_rsp_minor(rsp_minor[1]),
    .ch1_rsp_status(rsp_status[1]), .ch1_rsp_last(rsp_last[1]),
    .ch2_req_valid(1'b0), .ch2_req_ready(req_ready[2]), .ch2_req_op(3'd0), .ch2_req_tag(6'd0),
    .ch2_req_addr(28'd0), .ch2_req_data(64'd0), .ch2_req_last(1'b0),
    .ch2_rsp_valid(rsp_valid[2]), .ch2_rsp_ready(1'b1), .ch2_rsp_op(rsp_op[2]), .ch2_rsp_tag(rsp_tag[2]),
    .ch2_rsp_addr(rsp_addr[2]), .ch2_rsp_data(rsp_data[2]), .ch2_rsp_minor(rsp_minor[2]),
    .ch2_rsp_status(rsp_status[2]), .ch2_rsp_last(rsp_last[2]),
    .ch3_req_valid(1'b0), .ch3_req_ready(req_ready[3]), .ch3_req_op(3'd0), .ch3_req_tag(6'd0),
    .ch3_req_addr(28'd0), .ch3_req_data(64'd0), .ch3_req_last(1'b0),
    .ch3_rsp_valid(rsp_valid[3]), .ch3_rsp_ready(1'b1), .ch3_rsp_op(rsp_op[3]), .ch3_rsp_tag(rsp_tag[3]),
    .ch3_rsp_addr(rsp_addr[3]), .ch3_rsp_data(rsp_data[3]), .ch3_rsp_minor(rsp_minor[3]),
    .ch3_rsp_status(rsp_status[3]), .ch3_rsp_last(rsp_last[3]),
    .pad_req_valid(pad_req_valid),
    .pad_req_ready(1'b1),
    .pad_req_id(pad_req_id),
    .pad_req_key(pad_req_key),
    .pad_req_addr(pad_req_addr),
    .pad_req_ctr(pad_req_ctr),
    .pad_rsp_valid(1'b0),
    .pad_rsp_id(8'd0),
    .pad_rsp_data(64'd0),
    .pad_alarm(pad_alarm),
    .pad_alarm_src(pad_alarm_src),
    .mesh_in_valid(1'b0),
    .mesh_in_data(288'd0),
    .mesh_out_valid(mesh_out_valid),
    .mesh_out_data(mesh_out_data),
    .pmu_ord_query(pmu_ord_query),
    .pmu_ord_answer(pmu_ord_answer),
    .pmu_ord_conflict(pmu_ord_conflict),
    .scan_en(1'b0),
    .scan_in(38'd0),
    .scan_out(scan_out)
  );

  // CONTROL OUTPUTS
  // Fields that are read only with their valid (tag, address, data, minor, id, key, counter) and
  // the chain outputs may stay unknown, since every flop starts unknown.
  int unknown_samples = 0;
  int core_samples = 0;
  int mesh_samples = 0;
  int ready_cycle = -1;

  task automatic judge(input string name, input logic [63:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_samples < 20) begin
        $display("unknown: %s at cycle %0d", name, cycle);
      end
      unknown_samples++;
    end
  endtask

  // RESET SEQUENCE
  int cycle = 0;
  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (MESH_RESET_CYCLES) @(negedge mesh_clk);
    mesh_rst_n = 1'b1;
  end

  always @(negedge clk) begin
    cycle++;
    if (cycle > SETTLED_CYCLES) begin
      core_samples++;
      for (int n = 0; n < 4; n++) begin
        judge($sformatf("ch%0d_req_ready", n), 64'(req_ready[n]), cycle);
        judge($sformatf("ch%0d_rsp_valid", n), 64'(rsp_valid[n]), cycle);
        judge($sformatf("ch%0d_rsp_op", n), 64'(rsp_op[n]), cycle);
        judge($sformatf("ch%0d_rsp_status", n), 64'(rsp_status[n]), cycle);
        judge($sformatf("ch%0d_rsp_last", n), 64'(rsp_last[n]), cycle);
      end
      judge("pad_req_valid", 64'(pad_req_valid), cycle);
      judge("pad_alarm", 64'(pad_alarm), cycle);
      judge("pad_alarm_src", 64'(pad_alarm_src), cycle);
      judge("pmu_ord_query", 64'(pmu_ord_query), cycle);
      judge("pmu_ord_answer", 64'(pmu_ord_answer), cycle);
      judge("pmu_ord_conflict", 64'(pmu_ord_conflict), cycle);
    end
    if (ready_cycle < 0 && req_ready === 4'hf) begin
      ready_cycle = cycle - RESET_CYCLES;
    end
    if (cycle == RESET_CYCLES + RUN_CYCLES) begin
      $display("core samples %0d, mesh samples %0d, unknown samples %0d", core_samples, mesh_samples,
               unknown_samples);
      if (ready_cycle >= 0) begin
        $display("chN_req_ready high on all four channels %0d cycles after the release of rst_n", ready_cycle);
      end else begin
        $display("chN_req_ready not high on all four channels %0d cycles after the release of rst_n", RUN_CYCLES);
      end
      if (unknown_samples == 0 && core_samples > 0 && mesh_samples > 0) begin
        $display("XPROP PASS");
      end else begin
        $display("XPROP FAIL");
      end
      $finish;
    end
  end

  int mesh_cycle = 0;
  always @(negedge mesh_clk) begin
    mesh_cycle++;
    if (mesh_cycle > MESH_SETTLED_CYCLES) begin
      mesh_samples++;
      judge("mesh_out_valid", 64'(mesh_out_valid), mesh_cycle);
    end
  end

endmodule
