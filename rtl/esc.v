// Error-sample collection and transpose unit, top level
module esc #(
    parameter WBUF_DEPTH = 4
) (
    // core clock and reset
    input  wire         clk_core,
    input  wire         rst_core_n,

    // lanes from the modem die
    input  wire         rst_lane_n,
    input  wire         lclk0,
    input  wire [7:0]   lane0_data,
    input  wire         lane0_frame,
    input  wire         lclk1,
    input  wire [7:0]   lane1_data,
    input  wire         lane1_frame,
    input  wire         lclk2,
    input  wire [7:0]   lane2_data,
    input  wire         lane2_frame,
    input  wire         lclk3,
    input  wire [7:0]   lane3_data,
    input  wire         lane3_frame,

    // adaptation engine port
    output wire [511:0] vec_data,
    output wire [31:0]  vec_probe,
    output wire [23:0]  vec_tag,
    output wire         vec_valid,
    input  wire         vec_ready,

    // register port
    input  wire         cfg_clk,
    input  wire         rst_cfg_n,
    input  wire         cfg_req,
    input  wire         cfg_write,
    input  wire [15:0]  cfg_addr,
    input  wire [31:0]  cfg_wdata,
    output wire [31:0]  cfg_rdata,
    output wire         cfg_ack,
    output wire         irq,

    input  wire         sf_strobe,

    // scan
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Chains are stitched after placement; until then the outputs are held low.
    assign scan_out = 16'h0000;

    // Clock roots

    wire core_clk;
    wire cfg_clk_root;
    wire [3:0] lane_clk;
    wire [3:0] lclk_pin;

    assign lclk_pin = {lclk3, lclk2, lclk1, lclk0};

    cell_clock_mux u_core_clock_mux (
        .clk_func  (clk_core),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    cell_clock_mux u_cfg_clock_mux (
        .clk_func  (cfg_clk),
        .clk_test  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (cfg_clk_root)
    );

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_clock
            cell_clock_mux u_lane_clock_mux (
                .clk_func  (lclk_pin[lane]),
                .clk_test  (scan_clk),
                .test_mode (test_mode),
                .clk_out   (lane_clk[lane])
            );
        end
    endgenerate

    // Resets

    wire core_rst_n_sync;
    wire cfg_rst_n_sync;
    wire core_rst;
    wire cfg_rst;
    wire lane_rst_core;
    wire lane_side_rst_n;
    wire [3:0] lane_rst_n_sync;

    // Every core flop resets synchronously, and the reset also gates SRAM enables and addresses,
    // so the core takes its assertion at a clock edge as well. An assertion between edges could
    // move those pins inside the macros' setup and hold window.
    cell_reset_sync #(
        .CLOCKED_ASSERT (1)
    ) u_core_reset_sync (
        .clk       (core_clk),
        .rst_n     (rst_core_n),
        .rst_n_out (core_rst_n_sync)
    );

    cell_reset_sync u_cfg_reset_sync (
        .clk       (cfg_clk_root),
        .rst_n     (rst_cfg_n),
        .rst_n_out (cfg_rst_n_sync)
    );

    assign core_rst = ~core_rst_n_sync;
    assign cfg_rst = ~cfg_rst_n_sync;

    // The lane reset enters the running core logic through a plain synchronizer, so that
    // both its assertion and its release land on a core clock edge.
    cell_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_lane_reset_core_sync (
        .clk (core_clk),
        .rst (core_rst),
        .d   (~rst_lane_n),
        .q   (lane_rst_core)
    );

    // A Gray-pointer FIFO with one side reset is corrupt, so either reset clears the write side.
    assign lane_side_rst_n = rst_lane_n & rst_core_n;

    // Lane receivers

    wire [7:0]  lane_data_pin [0:3];
    wire [3:0]  lane_frame_pin;
    wire [3:0]  lane_valid;
    wire [31:0] lane_byte;
    wire [3:0]  lane_frame;
    wire [3:0]  lane_same;
    wire [3:0]  lane_pop;
    wire [3:0]  lane_drop;
    wire        lane_fifo_rst;

    assign lane_data_pin[0] = lane0_data;
    assign lane_data_pin[1] = lane1_data;
    assign lane_data_pin[2] = lane2_data;
    assign lane_data_pin[3] = lane3_data;
    assign lane_frame_pin = {lane3_frame, lane2_frame, lane1_frame, lane0_frame};
    assign lane_fifo_rst = core_rst | lane_rst_core;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            cell_reset_sync u_lane_reset_sync (
                .clk       (lane_clk[lane]),
                .rst_n     (lane_side_rst_n),
                .rst_n_out (lane_rst_n_sync[lane])
            );

            lane_rx u_lane_rx (
                .lane_clk   (lane_clk[lane]),
                .lane_rst   (~lane_rst_n_sync[lane]),
                .lane_data  (lane_data_pin[lane]),
                .lane_frame (lane_frame_pin[lane]),
                .clk        (core_clk),
                .rst        (lane_fifo_rst),
                .scan_en    (scan_en),
                .out_valid  (lane_valid[lane]),
                .out_byte   (lane_byte[8*lane +: 8]),
                .out_frame  (lane_frame[lane]),
                .out_same   (lane_same[lane]),
                .out_pop    (lane_pop[lane]),
                .out_drop   (lane_drop[lane])
            );
        end
    endgenerate

    // Deskew

    wire        word_valid;
    wire [31:0] word_data;
    wire        word_first;
    wire        word_last;
    wire        align_error;

    lane_deskew u_lane_deskew (
        .clk         (core_clk),
        .rst         (lane_fifo_rst),
        .lane_valid  (lane_valid),
        .lane_byte   (lane_byte),
        .lane_frame  (lane_frame),
        .lane_same   (lane_same),
        .lane_pop    (lane_pop),
        .lane_drop   (lane_drop),
        .word_valid  (word_valid),
        .word_data   (word_data),
        .word_first  (word_first),
        .word_last   (word_last),
        .align_error (align_error)
    );

    // Configuration from the register file

    wire        cfg_enable;
    wire [15:0] cfg_line_mask;
    wire [11:0] cfg_band_start;
    wire [2:0]  cfg_decimation;
    wire [8:0]  cfg_tone_count;
    wire [63:0] cfg_line_width;
    wire [2:0]  cfg_probe_length;
    wire [7:0]  cfg_timeout;
    wire        cfg_resync;
    wire        cfg_swap_arm;
    wire [15:0] cfg_swap_count;

    // Parser, unpacker and slot tracker

    wire        hdr_valid;
    wire [3:0]  hdr_line;
    wire [15:0] hdr_count;
    wire [11:0] hdr_band;
    wire [2:0]  hdr_decimation;
    wire [4:0]  hdr_width;
    wire        hdr_reserved_ok;
    wire        hdr_accept;
    wire        hdr_slot;
    wire [8:0]  hdr_tone_count;
    wire        end_valid;
    wire        end_ok;
    wire        end_crc_error;
    wire        end_length_error;
    wire        end_short;
    wire        report_abort;
    wire        payload_valid;
    wire [31:0] payload_data;
    wire        payload_last;
    wire        payload_slot;
    wire [3:0]  payload_line;
    wire [4:0]  payload_width;
    wire [8:0]  payload_tone_count;

    wire         wr_valid;
    wire [2:0]   wr_bank;
    wire [7:0]   wr_addr;
    wire [127:0] wr_data;
    wire         wr_valid_next;
    wire [2:0]   wr_bank_next;
    wire [1:0]   unpack_busy;
    wire [1:0]   unpack_writing;

    wire [15:0] drop_event;
    wire [15:0] skip_positions;
    wire        drain_valid;
    wire        drain_valid_next;
    wire        drain_slot;
    wire [15:0] drain_count;
    wire [15:0] drain_missing;
    wire [11:0] drain_band;
    wire [2:0]  drain_decimation;
    wire [8:0]  drain_tone_count;
    wire [6:0]  drain_probe_addr;
    wire        drain_probe_half;
    wire        drain_start;
    wire        drain_done;
    wire [15:0] tracker_status;
    wire [15:0] tracker_base;
    wire        swap_done;

    wire [1:0]  wbuf_pending [0:7];
    wire [1:0]  wbuf_pending_any;

    report_parser u_report_parser (
        .clk                (core_clk),
        .rst                (core_rst),
        .lane_rst           (lane_rst_core),
        .scan_en            (scan_en),
        .enable             (cfg_enable),
        .word_valid         (word_valid),
        .word_data          (word_data),
        .word_first         (word_first),
        .word_last          (word_last),
        .hdr_valid          (hdr_valid),
        .hdr_line           (hdr_line),
        .hdr_count          (hdr_count),
        .hdr_band           (hdr_band),
        .hdr_decimation     (hdr_decimation),
        .hdr_width          (hdr_width),
        .hdr_reserved_ok    (hdr_reserved_ok),
        .hdr_accept         (hdr_accept),
        .hdr_slot           (hdr_slot),
        .hdr_tone_count     (hdr_tone_count),
        .report_abort       (report_abort),
        .payload_valid      (payload_valid),
        .payload_data       (payload_data),
        .payload_last       (payload_last),
        .payload_slot       (payload_slot),
        .payload_line       (payload_line),
        .payload_width      (payload_width),
        .payload_tone_count (payload_tone_count),
        .end_valid          (end_valid),
        .end_ok             (end_ok),
        .end_crc_error      (end_crc_error),
        .end_length_error   (end_length_error),
        .end_short          (end_short)
    );

    sample_unpacker u_sample_unpacker (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .report_abort       (report_abort),
        .payload_valid      (payload_valid),
        .payload_data       (payload_data),
        .payload_last       (payload_last),
        .payload_slot       (payload_slot),
        .payload_line       (payload_line),
        .payload_width      (payload_width),
        .payload_tone_count (payload_tone_count),
        .wr_valid           (wr_valid),
        .wr_bank            (wr_bank),
        .wr_addr            (wr_addr),
        .wr_data            (wr_data),
        .wr_valid_next      (wr_valid_next),
        .wr_bank_next       (wr_bank_next),
        .busy               (unpack_busy),
        .writing            (unpack_writing)
    );

    slot_tracker u_slot_tracker (
        .clk              (core_clk),
        .rst              (core_rst),
        .lane_rst         (lane_rst_core),
        .sf_strobe        (sf_strobe),
        .cfg_line_mask    (cfg_line_mask),
        .cfg_band_start   (cfg_band_start),
        .cfg_decimation   (cfg_decimation),
        .cfg_tone_count   (cfg_tone_count),
        .cfg_line_width   (cfg_line_width),
        .cfg_probe_length (cfg_probe_length),
        .cfg_timeout      (cfg_timeout),
        .cfg_resync       (cfg_resync),
        .cfg_swap_arm     (cfg_swap_arm),
        .cfg_swap_count   (cfg_swap_count),
        .swap_done        (swap_done),
        .hdr_valid        (hdr_valid),
        .hdr_line         (hdr_line),
        .hdr_count        (hdr_count),
        .hdr_band         (hdr_band),
        .hdr_decimation   (hdr_decimation),
        .hdr_width        (hdr_width),
        .hdr_reserved_ok  (hdr_reserved_ok),
        .hdr_accept       (hdr_accept),
        .hdr_slot         (hdr_slot),
        .hdr_tone_count   (hdr_tone_count),
        .report_abort     (report_abort),
        .end_valid        (end_valid),
        .end_ok           (end_ok),
        .end_crc_error    (end_crc_error),
        .end_length_error (end_length_error),
        .end_short        (end_short),
        .align_error      (align_error),
        .unpack_busy      (unpack_busy),
        .unpack_writing   (unpack_writing),
        .wbuf_pending     (wbuf_pending_any),
        .drop_event       (drop_event),
        .skip_positions   (skip_positions),
        .drain_valid      (drain_valid),
        .drain_valid_next (drain_valid_next),
        .drain_slot       (drain_slot),
        .drain_count      (drain_count),
        .drain_missing    (drain_missing),
        .drain_band       (drain_band),
        .drain_decimation (drain_decimation),
        .drain_tone_count (drain_tone_count),
        .drain_probe_addr (drain_probe_addr),
        .drain_probe_half (drain_probe_half),
        .drain_start      (drain_start),
        .drain_done       (drain_done),
        .status           (tracker_status),
        .base_count       (tracker_base)
    );

    // Banks with their write buffers

    wire [7:0]    bank_rd_en;
    wire [63:0]   bank_rd_addr;
    wire [1023:0] bank_rd_data;
    wire          bank_rd_wanted_next;

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            wire         sram_clock_enable;
            wire         sram_ce;
            wire         sram_we;
            wire [7:0]   sram_addr;
            wire [127:0] sram_wdata;

            bank_write_buffer #(
                .BANK  (bank),
                .DEPTH (WBUF_DEPTH)
            ) u_bank_write_buffer (
                .clk               (core_clk),
                .rst               (core_rst),
                .scan_en           (scan_en),
                .wr_valid          (wr_valid),
                .wr_bank           (wr_bank),
                .wr_addr           (wr_addr),
                .wr_data           (wr_data),
                .rd_en             (bank_rd_en[bank]),
                .rd_addr           (bank_rd_addr[8*bank +: 8]),
                .rd_wanted_next    (bank_rd_wanted_next),
                .wr_valid_next     (wr_valid_next),
                .wr_bank_next      (wr_bank_next),
                .pending           (wbuf_pending[bank]),
                .sram_clock_enable (sram_clock_enable),
                .sram_ce           (sram_ce),
                .sram_we           (sram_we),
                .sram_addr         (sram_addr),
                .sram_wdata        (sram_wdata)
            );

            sram_256x128 u_sram (
                .clk          (core_clk),
                .rst          (core_rst),
                .scan_en      (scan_en),
                .clock_enable (sram_clock_enable),
                .ce           (sram_ce),
                .we           (sram_we),
                .addr         (sram_addr),
                .wdata        (sram_wdata),
                .rdata        (bank_rd_data[128*bank +: 128])
            );
        end
    endgenerate

    assign wbuf_pending_any = wbuf_pending[0] | wbuf_pending[1] | wbuf_pending[2] | wbuf_pending[3]
                            | wbuf_pending[4] | wbuf_pending[5] | wbuf_pending[6] | wbuf_pending[7];

    // Probe table

    wire        probe_rd;
    wire [6:0]  probe_rd_addr;
    wire [63:0] probe_rd_data;
    wire        probe_rd_wanted_next;
    wire        probe_cfg_req;
    wire        probe_cfg_req_next;
    wire        probe_cfg_write;
    wire [6:0]  probe_cfg_addr;
    wire [63:0] probe_cfg_wdata;
    wire        probe_cfg_ack;
    wire [63:0] probe_cfg_rdata;

    probe_table u_probe_table (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .rd             (probe_rd),
        .rd_addr        (probe_rd_addr),
        .rd_data        (probe_rd_data),
        .rd_wanted_next (probe_rd_wanted_next),
        .cfg_req        (probe_cfg_req),
        .cfg_req_next   (probe_cfg_req_next),
        .cfg_write      (probe_cfg_write),
        .cfg_addr       (probe_cfg_addr),
        .cfg_wdata      (probe_cfg_wdata),
        .cfg_ack        (probe_cfg_ack),
        .cfg_rdata      (probe_cfg_rdata)
    );

    // Transpose reader and output stage

    transpose_reader u_transpose_reader (
        .clk                  (core_clk),
        .rst                  (core_rst),
        .scan_en              (scan_en),
        .drain_valid          (drain_valid),
        .drain_valid_next     (drain_valid_next),
        .drain_slot           (drain_slot),
        .drain_count          (drain_count),
        .drain_missing        (drain_missing),
        .drain_band           (drain_band),
        .drain_decimation     (drain_decimation),
        .drain_tone_count     (drain_tone_count),
        .drain_probe_addr     (drain_probe_addr),
        .drain_probe_half     (drain_probe_half),
        .drain_start          (drain_start),
        .drain_done           (drain_done),
        .bank_rd_en           (bank_rd_en),
        .bank_rd_addr         (bank_rd_addr),
        .bank_rd_data         (bank_rd_data),
        .bank_rd_wanted_next  (bank_rd_wanted_next),
        .probe_rd             (probe_rd),
        .probe_rd_addr        (probe_rd_addr),
        .probe_rd_data        (probe_rd_data),
        .probe_rd_wanted_next (probe_rd_wanted_next),
        .vec_data             (vec_data),
        .vec_probe            (vec_probe),
        .vec_tag              (vec_tag),
        .vec_valid            (vec_valid),
        .vec_ready            (vec_ready)
    );

    // Register port and register file

    wire        reg_req;
    wire        reg_write;
    wire [15:0] reg_addr;
    wire [31:0] reg_wdata;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire        irq_core;

    reg_port u_reg_port (
        .cfg_clk   (cfg_clk_root),
        .cfg_rst   (cfg_rst),
        .cfg_req   (cfg_req),
        .cfg_write (cfg_write),
        .cfg_addr  (cfg_addr),
        .cfg_wdata (cfg_wdata),
        .cfg_rdata (cfg_rdata),
        .cfg_ack   (cfg_ack),
        .irq       (irq),
        .clk       (core_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .irq_core  (irq_core)
    );

    reg_file u_reg_file (
        .clk                (core_clk),
        .rst                (core_rst),
        .scan_en            (scan_en),
        .reg_req            (reg_req),
        .reg_write          (reg_write),
        .reg_addr           (reg_addr),
        .reg_wdata          (reg_wdata),
        .reg_ack            (reg_ack),
        .reg_rdata          (reg_rdata),
        .irq_core           (irq_core),
        .cfg_enable         (cfg_enable),
        .cfg_line_mask      (cfg_line_mask),
        .cfg_band_start     (cfg_band_start),
        .cfg_decimation     (cfg_decimation),
        .cfg_tone_count     (cfg_tone_count),
        .cfg_line_width     (cfg_line_width),
        .cfg_probe_length   (cfg_probe_length),
        .cfg_timeout        (cfg_timeout),
        .cfg_resync         (cfg_resync),
        .cfg_swap_arm       (cfg_swap_arm),
        .cfg_swap_count     (cfg_swap_count),
        .swap_done          (swap_done),
        .drop_event         (drop_event),
        .skip_positions     (skip_positions),
        .tracker_status     (tracker_status),
        .tracker_base       (tracker_base),
        .probe_cfg_req      (probe_cfg_req),
        .probe_cfg_req_next (probe_cfg_req_next),
        .probe_cfg_write    (probe_cfg_write),
        .probe_cfg_addr     (probe_cfg_addr),
        .probe_cfg_wdata    (probe_cfg_wdata),
        .probe_cfg_ack      (probe_cfg_ack),
        .probe_cfg_rdata    (probe_cfg_rdata)
    );

endmodule
