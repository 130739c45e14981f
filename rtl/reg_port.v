// Register port: four-phase cfg_clk handshake carried into the core domain
//
// A request is held in cfg-side registers and announced by a request level, which the core side
// synchronizes and turns into one reg_req pulse. The core side keeps the read data, raises a done
// level and drops it once the request level has fallen; the cfg side raises cfg_ack on done and
// waits for the core to be idle before it takes the next request. A core reset during a request
// leaves the request level high, so the core side issues the request again after the reset.
module reg_port (
    input  wire        cfg_clk,
    input  wire        cfg_rst,
    input  wire        cfg_req,
    input  wire        cfg_write,
    input  wire [15:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire [31:0] cfg_rdata,
    output wire        cfg_ack,
    output wire        irq,
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    output wire        reg_req,
    output wire        reg_write,
    output wire [15:0] reg_addr,
    output wire [31:0] reg_wdata,
    input  wire        reg_ack,
    input  wire [31:0] reg_rdata,
    input  wire        irq_core
);

    // cfg side: request level and acknowledge

    reg  request_q;
    reg  cfg_ack_q;
    wire core_busy_sync;
    wire core_done_sync;
    wire request_take;
    wire request_done;

    assign request_take = cfg_req & ~request_q & ~cfg_ack_q & ~core_busy_sync & ~core_done_sync;
    assign request_done = request_q & core_done_sync;

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            request_q <= 1'b0;
            cfg_ack_q <= 1'b0;
        end else begin
            if (request_take) begin
                request_q <= 1'b1;
            end else if (request_done) begin
                request_q <= 1'b0;
            end

            if (request_done) begin
                cfg_ack_q <= 1'b1;
            end else if (!cfg_req) begin
                cfg_ack_q <= 1'b0;
            end
        end
    end

    // Held request

    wire        request_clk;
    reg         write_q;
    reg  [15:0] addr_q;
    reg  [31:0] wdata_q;

    cell_clock_gate u_request_clock_gate (
        .clk     (cfg_clk),
        .enable  (request_take),
        .test_en (scan_en),
        .clk_out (request_clk)
    );

    always @(posedge request_clk) begin
        write_q <= cfg_write;
        addr_q <= cfg_addr;
        wdata_q <= cfg_wdata;
    end

    // These cross to the core domain unsynchronized: they are stable from before the request
    // level rises until the core side has finished with them.
    assign reg_write = write_q;
    assign reg_addr = addr_q;
    assign reg_wdata = wdata_q;

    // Read data on the cfg side

    wire        cfg_rdata_clk;
    reg  [31:0] cfg_rdata_q;
    reg  [31:0] core_rdata_q;

    cell_clock_gate u_cfg_rdata_clock_gate (
        .clk     (cfg_clk),
        .enable  (request_done),
        .test_en (scan_en),
        .clk_out (cfg_rdata_clk)
    );

    always @(posedge cfg_rdata_clk) begin
        cfg_rdata_q <= core_rdata_q;
    end

    assign cfg_rdata = cfg_rdata_q;
    assign cfg_ack = cfg_ack_q;

    // core side
    // busy is high from the issue of a request until its request level has fallen, done from
    // reg_ack until then. Both reset to 0, and the request synchronizer too, so a request that
    // is still raised when the core reset ends is issued again.

    wire request_sync;
    reg  core_busy_q;
    reg  core_done_q;
    reg  reg_req_q;
    wire request_issue;
    wire request_acked;

    cell_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk (clk),
        .rst (rst),
        .d   (request_q),
        .q   (request_sync)
    );

    assign request_issue = request_sync & ~core_busy_q;
    assign request_acked = reg_ack & core_busy_q & ~core_done_q;

    always @(posedge clk) begin
        if (rst) begin
            core_busy_q <= 1'b0;
            core_done_q <= 1'b0;
            reg_req_q <= 1'b0;
        end else begin
            reg_req_q <= request_issue;

            if (request_issue) begin
                core_busy_q <= 1'b1;
            end else if (core_done_q && !request_sync) begin
                core_busy_q <= 1'b0;
            end

            if (request_acked) begin
                core_done_q <= 1'b1;
            end else if (!request_sync) begin
                core_done_q <= 1'b0;
            end
        end
    end

    assign reg_req = reg_req_q;

    // Read data on the core side, no reset: it must stay stable for the cfg side even if the
    // core is reset while the done level crosses.
    wire core_rdata_clk;

    cell_clock_gate u_core_rdata_clock_gate (
        .clk     (clk),
        .enable  (request_acked),
        .test_en (scan_en),
        .clk_out (core_rdata_clk)
    );

    always @(posedge core_rdata_clk) begin
        core_rdata_q <= reg_rdata;
    end

    // Core state to the cfg side. The busy level resets high so that a cfg reset never lets a
    // new request overwrite the held registers while the core may still be using them.
    cell_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) u_core_state_sync (
        .clk (cfg_clk),
        .rst (cfg_rst),
        .d   ({core_busy_q, core_done_q}),
        .q   ({core_busy_sync, core_done_sync})
    );

    // Interrupt

    wire irq_sync;
    reg  irq_q;

    cell_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_irq_sync (
        .clk (cfg_clk),
        .rst (cfg_rst),
        .d   (irq_core),
        .q   (irq_sync)
    );

    always @(posedge cfg_clk) begin
        if (cfg_rst) begin
            irq_q <= 1'b0;
        end else begin
            irq_q <= irq_sync;
        end
    end

    assign irq = irq_q;

endmodule
