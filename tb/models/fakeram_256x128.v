// ============================================================================
// fakeram_256x128.v    Simulation model of the 256 x 128 SRAM macro
// ============================================================================

// A write stores the word as given, and rd_out is unknown after any cycle
// without a read, as on the silicon macro. The kit's own model ORs each write
// into the old word, so it is not used in simulation. A two-state simulator
// turns the unknown into a constant, which would hide logic that takes the
// output of a bank that was not read, so the word is also scrambled there.
module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg        [127:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in && we_in) begin
            mem[addr_in] <= wd_in;
            rd_out       <= {128{1'bx}} ^ {$random, $random, $random, $random};
        end
        else if (ce_in) begin
            rd_out       <= mem[addr_in];
        end
        else begin
            rd_out       <= {128{1'bx}} ^ {$random, $random, $random, $random};
        end
    end

endmodule
