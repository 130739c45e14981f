// Gate-level read of the ID register through the register port
`timescale 1ns/1ps

module revision_tb;

  // Minimum reset lengths
  localparam real CORE_RESET_NS = 60.0;
  localparam real LANE_RESET_NS = 6.0;
  localparam real CFG_RESET_NS = 60.0;

  localparam real CORE_PERIOD = 0.941176;
  localparam real LANE_PERIOD = 2.0;
  localparam real CFG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  // The handshake answers within 8 cfg_clk cycles each way.
  localparam int  ACK_LIMIT_CYCLES = 8;
  localparam int  SETTLE_CFG_CYCLES = 4;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_lane_n = 1'b0;
  logic [3:0]  lclk = 4'h0;
  wire [511:0] vec_data;
  wire [31:0]  vec_probe;
  wire [23:0]  vec_tag;
  wire         vec_valid;
  logic        cfg_clk = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic [15:0] cfg_addr = 16'h0000;
  wire [31:0]  cfg_rdata;
  wire         cfg_ack;
  wire         irq;
  logic        scan_clk = 1'b0;
  wire [15:0]  scan_out;

  // Idle lanes and engine, functional mode
  esc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_lane_n  (rst_lane_n),
    .lclk0       (lclk[0]),
    .lane0_data  (8'h00),
    .lane0_frame (1'b0),
    .lclk1       (lclk[1]),
    .lane1_data  (8'h00),
    .lane1_frame (1'b0),
    .lclk2       (lclk[2]),
    .lane2_data  (8'h00),
    .lane2_frame (1'b0),
    .lclk3       (lclk[3]),
    .lane3_data  (8'h00),
    .lane3_frame (1'b0),
    .vec_data    (vec_data),
    .vec_probe   (vec_probe),
    .vec_tag     (vec_tag),
    .vec_valid   (vec_valid),
    .vec_ready   (1'b1),
    .cfg_clk     (cfg_clk),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_write   (1'b0),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (32'h0000_0000),
    .cfg_rdata   (cfg_rdata),
    .cfg_ack     (cfg_ack),
    .irq         (irq),
    .sf_strobe   (1'b0),
    .scan_clk    (scan_clk),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // Clocks
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  initial forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  initial forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial forever #(LANE_PERIOD * (1.0 + 0.0001 * lane) / 2.0) lclk[lane] = ~lclk[lane];
  end

  // Resets, then one read of address 0
  logic [31:0] expected;
  logic [31:0] id_value;
  int          cycles;

  initial begin
    if (!$value$plusargs("expect=%h", expected)) begin
      $fatal(1, "revision_tb: no +expect=HEX given");
    end

    fork
      #(LANE_RESET_NS) rst_lane_n = 1'b1;
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(CFG_RESET_NS) rst_cfg_n = 1'b1;
    join
    repeat (SETTLE_CFG_CYCLES) @(negedge cfg_clk);

    cfg_addr = 16'h0000;
    cfg_req = 1'b1;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < ACK_LIMIT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("revision_tb: FAIL, no acknowledge within %0d cfg_clk cycles", ACK_LIMIT_CYCLES);
      $fatal(1, "no acknowledge");
    end
    id_value = cfg_rdata;

    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < ACK_LIMIT_CYCLES) begin
      @(negedge cfg_clk);
      cycles++;
    end
    if (cfg_ack !== 1'b0) begin
      $display("revision_tb: FAIL, acknowledge still high %0d cfg_clk cycles after the request fell",
               ACK_LIMIT_CYCLES);
      $fatal(1, "acknowledge stuck");
    end

    $display("revision_tb: ID 0x%08h, revision 0x%02h", id_value, id_value[7:0]);
    if (id_value !== expected) begin
      $display("revision_tb: FAIL, expected 0x%08h", expected);
      $fatal(1, "wrong ID");
    end
    $display("revision_tb: PASS");
    $finish;
  end

endmodule
