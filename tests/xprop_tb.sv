// Four-state reset check: no control output is unknown after the resets
`timescale 1ns/1ps

module xprop_tb;

  // Minimum reset lengths and check window
  localparam real CORE_RESET_NS = 60.0;
  localparam real LANE_RESET_NS = 6.0;
  localparam real CFG_RESET_NS = 60.0;
  localparam int  SETTLE_CFG_CYCLES = 4;
  localparam int  CHECK_CORE_CYCLES = 1000;

  localparam real CORE_PERIOD = 0.941176;
  localparam real LANE_PERIOD = 2.0;
  localparam real CFG_PERIOD = 10.0;
  localparam real SCAN_PERIOD = 10.0;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_lane_n = 1'b0;
  logic [3:0]  lclk = 4'h0;
  logic        vec_ready = 1'b1;
  wire [511:0] vec_data;
  wire [31:0]  vec_probe;
  wire [23:0]  vec_tag;
  wire         vec_valid;
  logic        cfg_clk = 1'b0;
  logic        rst_cfg_n = 1'b0;
  wire [31:0]  cfg_rdata;
  wire         cfg_ack;
  wire         irq;
  logic        scan_clk = 1'b0;
  wire [15:0]  scan_out;

  // Idle inputs, functional mode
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
    .vec_ready   (vec_ready),
    .cfg_clk     (cfg_clk),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (16'h0000),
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

  // Control outputs: every bit must be 0 or 1. The scan outputs show the last flop of
  // each chain in functional mode, which may hold data without a reset, so they are
  // not control outputs there.
  wire [2:0] control = {vec_valid, cfg_ack, irq};

  function automatic string control_name(int bit_index);
    if (bit_index == 2) return "vec_valid";
    if (bit_index == 1) return "cfg_ack";
    return "irq";
  endfunction

  // Clocks, free running with a phase drawn from the seed, so that every
  // reset edge meets each clock at another point of its cycle
  initial begin
    #($urandom_range(999) * CORE_PERIOD / 1000.0);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(999) * CFG_PERIOD / 1000.0);
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  initial begin
    forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  end

  // The lane clocks differ by up to 300 ppm, as they are asynchronous to each other.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #($urandom_range(999) * LANE_PERIOD / 1000.0);
      forever #(LANE_PERIOD * (1.0 + 0.0001 * lane) / 2.0) lclk[lane] = ~lclk[lane];
    end
  end

  // Resets
  // All three resets are asserted from power-up and each is released after its own minimum
  // length. They are not left unknown before that, because a simulated flop with an unknown
  // asynchronous reset leaves reset on its first clock edge.
  real release_time;
  bit  checking = 1'b0;
  int  checked_cycles = 0;
  int  unknown_count = 0;

  initial begin
    fork
      #(LANE_RESET_NS) rst_lane_n = 1'b1;
      #(CORE_RESET_NS) rst_core_n = 1'b1;
      #(CFG_RESET_NS) rst_cfg_n = 1'b1;
    join
    release_time = $realtime;
    $display("xprop: resets released at %0.3f ns (core %0.0f ns, lane %0.0f ns, cfg %0.0f ns)",
             release_time, CORE_RESET_NS, LANE_RESET_NS, CFG_RESET_NS);

    repeat (SETTLE_CFG_CYCLES) @(posedge cfg_clk);
    @(negedge clk_core);
    checking = 1'b1;
    $display("xprop: checking from %0.3f ns", $realtime);
  end

  // Sampled mid-cycle of the core clock, where every output of the block is settled
  always @(negedge clk_core) begin
    if (checking) begin
      for (int bit_index = 0; bit_index < $bits(control); bit_index++) begin
        if ($isunknown(control[bit_index])) begin
          if (unknown_count < 20) begin
            $display("xprop: %s is %b at %0.3f ns, core cycle %0d of the check",
                     control_name(bit_index), control[bit_index], $realtime, checked_cycles);
          end
          unknown_count++;
        end
      end
      checked_cycles++;
      if (checked_cycles == CHECK_CORE_CYCLES) begin
        if (unknown_count == 0) begin
          $display("xprop: PASS, %0d control bits known in each of %0d core cycles after reset",
                   $bits(control), checked_cycles);
          $finish;
        end else begin
          $display("xprop: FAIL, %0d unknown control bit samples in %0d core cycles after reset",
                   unknown_count, checked_cycles);
          $fatal(1, "control outputs unknown after reset");
        end
      end
    end
  end

  initial begin
    #(5000.0);
    $display("xprop: FAIL, the check did not finish");
    $fatal(1, "time-out");
  end

endmodule
