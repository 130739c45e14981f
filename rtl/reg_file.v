// Register file in the core domain. A request is decoded in the cycle after reg_req, when writes take
// effect and read data is registered, so reg_ack follows reg_req by two cycles, and probe accesses that
// reach the SRAM wait for the probe table's acknowledge instead. The probe window moves 64-bit words
// through a holding register. Each register of eight bits or more has its own clock gate, enabled by
// its write and by reset.
module reg_file (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,
    output reg         irq_core,

    output reg         cfg_enable,
    output wire [15:0] cfg_line_mask,
    output wire [11:0] cfg_band_start,
    output reg  [2:0]  cfg_decimation,
    output wire [8:0]  cfg_tone_count,
    output wire [63:0] cfg_line_width,
    output reg  [2:0]  cfg_probe_length,
    output wire [7:0]  cfg_timeout,
    output reg         cfg_resync,
    output reg         cfg_swap_arm,
    output wire [15:0] cfg_swap_count,
    input  wire        swap_done,

    input  wire [15:0] drop_event,
    input  wire [15:0] skip_positions,
    input  wire [15:0] tracker_status,
    input  wire [15:0] tracker_base,

    output reg         probe_cfg_req,
    output wire        probe_cfg_req_next,
    output wire        probe_cfg_write,
    output wire [6:0]  probe_cfg_addr,
    output wire [63:0] probe_cfg_wdata,
    input  wire        probe_cfg_ack,
    input  wire [63:0] probe_cfg_rdata
);

    localparam [31:0] IDENTIFICATION = 32'h4553_4304;
    localparam integer COUNTERS = 14;
    localparam integer TIMEOUTS = 11;
    localparam integer SKIPPED = 12;

    // drop_event bit 15 carries no event, and the byte offset in the address is ignored
    /* verilator lint_off UNUSEDSIGNAL */
    wire       spare_event;
    wire [1:0] byte_offset;
    /* verilator lint_on UNUSEDSIGNAL */

    assign spare_event = drop_event[15];
    assign byte_offset = reg_addr[1:0];

    // Revision field of the identification, from tie cells that a metal change can swap

    wire [7:0] revision;

    cell_revision #(
        .REVISION (IDENTIFICATION[7:0])
    ) u_revision (
        .revision (revision)
    );

    // Address decode

    wire        register_page;
    wire [5:0]  index;
    wire        probe_page;
    wire        probe_high;
    wire        select_control;
    wire        select_line_mask;
    wire        select_band_start;
    wire        select_decimation;
    wire        select_tone_count;
    wire        select_probe_length;
    wire        select_timeout;
    wire        select_swap;
    wire        select_width_low;
    wire        select_width_high;
    wire        select_counter;
    wire        select_irq_status;
    wire        select_irq_enable;
    wire [3:0]  counter_index;
    wire        decimation_valid;
    wire        tone_count_valid;
    wire        probe_length_valid;

    assign register_page = reg_addr[15:8] == 8'h00;
    assign index = reg_addr[7:2];
    assign probe_page = reg_addr[15:10] == 6'b000100;
    assign probe_high = reg_addr[2];
    assign select_control = register_page & (index == 6'd1);
    assign select_line_mask = register_page & (index == 6'd2);
    assign select_band_start = register_page & (index == 6'd3);
    assign select_decimation = register_page & (index == 6'd4);
    assign select_tone_count = register_page & (index == 6'd5);
    assign select_probe_length = register_page & (index == 6'd6);
    assign select_timeout = register_page & (index == 6'd7);
    assign select_swap = register_page & (index == 6'd8);
    assign select_width_low = register_page & (index == 6'd9);
    assign select_width_high = register_page & (index == 6'd10);
    assign select_counter = register_page & (index[5:4] == 2'b01) & (index[3:0] < 4'd14);
    assign select_irq_status = register_page & (index == 6'd32);
    assign select_irq_enable = register_page & (index == 6'd33);
    assign counter_index = index[3:0];

    // Range of the fields that a write must respect
    assign decimation_valid = reg_wdata[2:0] <= 3'd4;
    assign tone_count_valid = (reg_wdata[8:0] >= 9'd4) & (reg_wdata[8:0] <= 9'd256);
    assign probe_length_valid = reg_wdata[2:0] >= 3'd2;

    // Request stage

    reg         request;
    wire        write;
    wire        probe_sram;
    wire        probe_finish;

    always @(posedge clk) begin
        if (rst) begin
            request <= 1'b0;
        end else begin
            request <= reg_req;
        end
    end

    assign write = request & reg_write;

    // A low-half read and a high-half write go to the SRAM; the other two use only the holding register.
    assign probe_sram = request & probe_page & (probe_high == reg_write);
    assign probe_finish = probe_cfg_req & probe_cfg_ack;

    // Configuration registers behind clock gates

    wire        line_mask_clock;
    reg  [15:0] line_mask;
    wire        band_start_clock;
    reg  [11:0] band_start;
    wire        tone_count_clock;
    reg  [8:0]  tone_count;
    wire        timeout_clock;
    reg  [7:0]  timeout;
    wire        swap_count_clock;
    reg  [15:0] swap_count;
    wire        width_low_clock;
    reg  [31:0] width_low;
    wire        width_high_clock;
    reg  [31:0] width_high;

    cell_clock_gate u_line_mask_gate (
        .clk     (clk),
        .enable  (rst | (write & select_line_mask)),
        .test_en (scan_en),
        .clk_out (line_mask_clock)
    );

    always @(posedge line_mask_clock) begin
        line_mask <= rst ? 16'hffff : reg_wdata[15:0];
    end

    cell_clock_gate u_band_start_gate (
        .clk     (clk),
        .enable  (rst | (write & select_band_start)),
        .test_en (scan_en),
        .clk_out (band_start_clock)
    );

    always @(posedge band_start_clock) begin
        band_start <= rst ? 12'd0 : reg_wdata[11:0];
    end

    cell_clock_gate u_tone_count_gate (
        .clk     (clk),
        .enable  (rst | (write & select_tone_count & tone_count_valid)),
        .test_en (scan_en),
        .clk_out (tone_count_clock)
    );

    always @(posedge tone_count_clock) begin
        tone_count <= rst ? 9'd256 : reg_wdata[8:0];
    end

    cell_clock_gate u_timeout_gate (
        .clk     (clk),
        .enable  (rst | (write & select_timeout)),
        .test_en (scan_en),
        .clk_out (timeout_clock)
    );

    always @(posedge timeout_clock) begin
        timeout <= rst ? 8'd2 : reg_wdata[7:0];
    end

    cell_clock_gate u_swap_count_gate (
        .clk     (clk),
        .enable  (rst | (write & select_swap)),
        .test_en (scan_en),
        .clk_out (swap_count_clock)
    );

    always @(posedge swap_count_clock) begin
        swap_count <= rst ? 16'd0 : reg_wdata[15:0];
    end

    cell_clock_gate u_width_low_gate (
        .clk     (clk),
        .enable  (rst | (write & select_width_low)),
        .test_en (scan_en),
        .clk_out (width_low_clock)
    );

    always @(posedge width_low_clock) begin
        width_low <= rst ? 32'hffff_ffff : reg_wdata;
    end

    cell_clock_gate u_width_high_gate (
        .clk     (clk),
        .enable  (rst | (write & select_width_high)),
        .test_en (scan_en),
        .clk_out (width_high_clock)
    );

    always @(posedge width_high_clock) begin
        width_high <= rst ? 32'hffff_ffff : reg_wdata;
    end

    assign cfg_line_mask = line_mask;
    assign cfg_band_start = band_start;
    assign cfg_tone_count = tone_count;
    assign cfg_timeout = timeout;
    assign cfg_swap_count = swap_count;
    assign cfg_line_width = {width_high, width_low};

    // Small control fields
    reg active_table;
    reg arm_written;

    always @(posedge clk) begin
        if (rst) begin
            cfg_enable <= 1'b0;
            cfg_decimation <= 3'd0;
            cfg_probe_length <= 3'd2;
            cfg_resync <= 1'b0;
        end else begin
            if (write & select_control) begin
                cfg_enable <= reg_wdata[0];
            end
            if (write & select_decimation & decimation_valid) begin
                cfg_decimation <= reg_wdata[2:0];
            end
            if (write & select_probe_length & probe_length_valid) begin
                cfg_probe_length <= reg_wdata[2:0];
            end
            cfg_resync <= write & select_control & reg_wdata[1];
        end
    end

    // A SWAP write with bit 16 set arms the swap. swap_done comes a cycle after the hand-over that
    // took the arm, so an arm written in that hand-over's cycle, or in the cycle of swap_done, is
    // a new one and stays set.
    always @(posedge clk) begin
        if (rst) begin
            cfg_swap_arm <= 1'b0;
            active_table <= 1'b0;
            arm_written <= 1'b0;
        end else begin
            arm_written <= write & select_swap & reg_wdata[16];
            if (write & select_swap & reg_wdata[16]) begin
                cfg_swap_arm <= 1'b1;
            end else if (swap_done & ~arm_written) begin
                cfg_swap_arm <= 1'b0;
            end
            if (swap_done) begin
                active_table <= ~active_table;
            end
        end
    end

    // Drop and error counters, 16-bit saturating, where a clearing write wins over an increment.
    // The skip counter adds every position of one skip in a single event, and the timeout counter
    // adds both timeouts of one strobe (drop_event bit 14) in one step.

    wire [16*COUNTERS-1:0] counter_value;
    wire [COUNTERS-1:0]    counter_saturating;

    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : g_counter
            reg  [15:0] value;
            wire [15:0] step;
            wire [16:0] sum;
            wire        clear;
            wire        counter_clock;

            assign step = (k == SKIPPED) ? skip_positions
                        : (k == TIMEOUTS) ? {14'd0, drop_event[14], ~drop_event[14]}
                        : 16'd1;
            assign sum = {1'b0, value} + {1'b0, step};

            assign clear = write & select_counter & (counter_index == k);

            cell_clock_gate u_counter_gate (
                .clk     (clk),
                .enable  (rst | clear | drop_event[k]),
                .test_en (scan_en),
                .clk_out (counter_clock)
            );

            always @(posedge counter_clock) begin
                if (rst | clear) begin
                    value <= 16'd0;
                end else begin
                    value <= sum[16] ? 16'hffff : sum[15:0];
                end
            end

            assign counter_value[16*k +: 16] = value;
            // value + step reaches 0xFFFF exactly when step >= 0xFFFF - value, a compare that is
            // shallower than the sum
            assign counter_saturating[k] = drop_event[k] & ~clear & (step >= ~value);
        end
    endgenerate

    // Interrupts, where an event in the cycle of a clearing write keeps its bit set

    reg  [7:0] irq_status;
    reg  [7:0] irq_enable;
    wire [7:0] irq_event;
    wire [7:0] irq_clear;

    assign irq_event[0] = drop_event[11];
    assign irq_event[1] = drop_event[12];
    assign irq_event[2] = drop_event[7];
    assign irq_event[3] = drop_event[8];
    assign irq_event[4] = drop_event[9];
    assign irq_event[5] = |drop_event[8:0] | drop_event[10];
    assign irq_event[6] = swap_done;
    assign irq_event[7] = |counter_saturating;
    assign irq_clear = (write & select_irq_status) ? reg_wdata[7:0] : 8'h00;

    always @(posedge clk) begin
        if (rst) begin
            irq_status <= 8'h00;
            irq_enable <= 8'h00;
            irq_core <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_event;
            if (write & select_irq_enable) begin
                irq_enable <= reg_wdata[7:0];
            end
            irq_core <= |(irq_status & irq_enable);
        end
    end

    // Probe window

    wire        holding_low_clock;
    wire        holding_high_clock;
    reg  [31:0] holding_low;
    reg  [31:0] holding_high;
    wire        holding_high_load;

    assign holding_high_load = probe_finish & ~reg_write;

    cell_clock_gate u_holding_low_gate (
        .clk     (clk),
        .enable  (rst | (write & probe_page & ~probe_high)),
        .test_en (scan_en),
        .clk_out (holding_low_clock)
    );

    always @(posedge holding_low_clock) begin
        holding_low <= rst ? 32'd0 : reg_wdata;
    end

    cell_clock_gate u_holding_high_gate (
        .clk     (clk),
        .enable  (rst | holding_high_load),
        .test_en (scan_en),
        .clk_out (holding_high_clock)
    );

    always @(posedge holding_high_clock) begin
        holding_high <= rst ? 32'd0 : probe_cfg_rdata[63:32];
    end

    assign probe_cfg_req_next = probe_sram | (probe_cfg_req & ~probe_cfg_ack);

    always @(posedge clk) begin
        if (rst) begin
            probe_cfg_req <= 1'b0;
        end else begin
            probe_cfg_req <= probe_cfg_req_next;
        end
    end

    assign probe_cfg_write = reg_write;
    assign probe_cfg_addr = reg_addr[9:3];
    assign probe_cfg_wdata = {reg_wdata, holding_low};

    // Read data and acknowledge

    reg [31:0] read_value;
    reg [15:0] counter_read;

    always @(*) begin
        counter_read = 16'd0;
        case (counter_index)
            4'd0: counter_read = counter_value[15:0];
            4'd1: counter_read = counter_value[31:16];
            4'd2: counter_read = counter_value[47:32];
            4'd3: counter_read = counter_value[63:48];
            4'd4: counter_read = counter_value[79:64];
            4'd5: counter_read = counter_value[95:80];
            4'd6: counter_read = counter_value[111:96];
            4'd7: counter_read = counter_value[127:112];
            4'd8: counter_read = counter_value[143:128];
            4'd9: counter_read = counter_value[159:144];
            4'd10: counter_read = counter_value[175:160];
            4'd11: counter_read = counter_value[191:176];
            4'd12: counter_read = counter_value[207:192];
            4'd13: counter_read = counter_value[223:208];
            default: counter_read = 16'd0;
        endcase
    end

    always @(*) begin
        read_value = 32'd0;
        if (register_page) begin
            case (index)
                6'd0: read_value = {IDENTIFICATION[31:8], revision};
                6'd1: read_value = {31'd0, cfg_enable};
                6'd2: read_value = {16'd0, line_mask};
                6'd3: read_value = {20'd0, band_start};
                6'd4: read_value = {29'd0, cfg_decimation};
                6'd5: read_value = {23'd0, tone_count};
                6'd6: read_value = {29'd0, cfg_probe_length};
                6'd7: read_value = {24'd0, timeout};
                6'd8: read_value = {14'd0, active_table, cfg_swap_arm, swap_count};
                6'd9: read_value = width_low;
                6'd10: read_value = width_high;
                6'd12: read_value = {16'd0, tracker_status};
                6'd13: read_value = {16'd0, tracker_base};
                6'd32: read_value = {24'd0, irq_status};
                6'd33: read_value = {24'd0, irq_enable};
                default: read_value = select_counter ? {16'd0, counter_read} : 32'd0;
            endcase
        end else if (probe_page & probe_high) begin
            read_value = holding_high;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= (request & ~probe_sram) | probe_finish;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end else if (probe_finish) begin
            reg_rdata <= reg_write ? 32'd0 : probe_cfg_rdata[31:0];
        end else if (request) begin
            reg_rdata <= reg_write ? 32'd0 : read_value;
        end
    end

endmodule
