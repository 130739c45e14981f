// Simulation model of the 128x64 probe SRAM macro
module fakeram7_128x64 (
    output reg  [63:0]  rd_out,
    input  wire [6:0]   addr_in,
    input  wire         we_in,
    input  wire [63:0]  wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [63:0]  mem [0:127];

    // The clock may be gated, so the model needs the core period (+period_ns). Without it
    // the checks take the 10 ns scan clock, the slowest clock that reaches the macro.
    real    period;
    integer edges = 0;
    reg     read_valid = 1'b0;

    initial begin
        if (!$value$plusargs("period_ns=%f", period)) begin
            period = 10.0;
        end
    end

    // Read data is held for one cycle only and is unknown after a write or an idle cycle.
    always @(posedge clk) begin
        edges = edges + 1;
        read_valid = ce_in && !we_in;
        rd_out <= {64{1'bx}};
        if (ce_in && !we_in) begin
            rd_out <= mem[addr_in];
        end
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
        end
    end

    // Gated clock checks, from the first edge on. While ce_in is high it is sampled in the
    // middle of each cycle, and each sample needs an edge within one period. Read data that
    // no edge replaces turns unknown one and a half periods after its edge, late enough
    // not to race the capture at the next edge.
    always begin : gate_check
        integer seen;
        reg     watching;
        reg     access;
        @(posedge ce_in);
        #(period / 2.0);
        watching = (edges != 0);
        while (watching) begin
            seen = edges;
            access = (ce_in === 1'b1);
            if (access || read_valid === 1'b1) begin
                #(period);
                if (edges == seen) begin
                    if (access) begin
                        $error("%m: ce_in high at %0.3f ns met no clock edge within one period (%0.3f ns)",
                               $realtime - period, period);
                    end
                    rd_out <= {64{1'bx}};
                    read_valid = 1'b0;
                end
            end else begin
                watching = 1'b0;
            end
        end
    end

endmodule
