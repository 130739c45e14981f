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

    // Pins change only at core clock edges, which reach the macro through its gate: every change of
    // ce_in, we_in and clk, of addr_in while ce_in is high and of wd_in during a write must fall a
    // whole number of half periods after the last rising clock edge. A change between edges comes
    // from an asynchronous reset through logic, and can corrupt the rows that a real macro holds.
    real last_rise = -1.0;

    always @(posedge clk) begin
        last_rise = $realtime;
    end

    function off_edge;
        input unused;
        real since;
        real halves;
        begin
            since = $realtime - last_rise;
            halves = $floor(since / (period / 2.0) + 0.5) * (period / 2.0);
            off_edge = (last_rise >= 0.0) && (since - halves > 0.002 || halves - since > 0.002);
        end
    endfunction

    always @(ce_in or we_in or clk) begin
        if (off_edge(1'b0)) begin
            $error("%m: ce_in, we_in or clk changed at %0.3f ns, between core clock edges", $realtime);
        end
    end

    always @(addr_in) begin
        if (ce_in === 1'b1 && off_edge(1'b0)) begin
            $error("%m: addr_in changed at %0.3f ns while ce_in was high, between core clock edges", $realtime);
        end
    end

    always @(wd_in) begin
        if (ce_in === 1'b1 && we_in === 1'b1 && off_edge(1'b0)) begin
            $error("%m: wd_in changed at %0.3f ns during a write, between core clock edges", $realtime);
        end
    end

endmodule
