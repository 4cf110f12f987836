// ============================================================================
// cfe_input.v          IQ port registers and output credit
// ============================================================================

module cfe_input #(
    parameter LANES       = 1,
    parameter QUEUE_DEPTH = 32
) (
    input                     clk,
    input                     reset,

    input                     iq_valid,
    input  [32*LANES-1:0]     iq_data,
    input                     iq_first,
    input                     iq_last,
    output                    iq_ready,

    input                     core_configured,
    input                     core_enable,
    input                     pixel_commit,
    input                     px_valid,
    input                     px_ready,

    output                    beat_valid,
    output [32*LANES-1:0]     beat_data,
    output                    beat_first,
    output                    beat_last
);

    localparam [7:0] CREDIT_LIMIT = QUEUE_DEPTH - LANES;
    localparam [7:0] COMMIT_STEP  = LANES;

    // ------------------------------------------------------------------------
    // West edge port registers
    // ------------------------------------------------------------------------

    // The ports feed these flops with no logic in front of them, so they
    // carry no reset. A beat counts only with the ready that the source saw,
    // and ready_seen is reset.
    reg                   valid_port;
    reg  [32*LANES-1:0]   data_port;
    reg                   first_port;
    reg                   last_port;
    reg                   ready_port;
    reg                   ready_seen;

    always @(posedge clk) begin
        valid_port <= iq_valid;
        data_port  <= iq_data;
        first_port <= iq_first;
        last_port  <= iq_last;
    end

    always @(posedge clk) begin
        if (reset) begin
            ready_seen <= 1'b0;
        end
        else begin
            ready_seen <= ready_port;
        end
    end

    assign beat_valid = valid_port & ready_seen;
    assign beat_data  = data_port;
    assign beat_first = first_port;
    assign beat_last  = last_port;

    // ------------------------------------------------------------------------
    // Pixels taken at the east edge
    // ------------------------------------------------------------------------

    // px_ready has no logic in front of its flop either. px_valid is low in
    // reset, so the product is known from the first cycle after it.
    reg                   pixel_offered;
    reg                   pixel_accepted;

    always @(posedge clk) begin
        pixel_offered  <= px_valid;
        pixel_accepted <= px_ready;
    end

    wire pixel_taken = pixel_offered & pixel_accepted;

    // ------------------------------------------------------------------------
    // Output credit
    // ------------------------------------------------------------------------

    // outstanding counts the pixels committed by accepted beats that have not
    // yet left the output queue. A beat accepted at edge n is counted from
    // cycle n+3, and ready_port for cycle n+4 is set from the count in cycle
    // n+3, so the beats of edges n+1 to n+4 are not yet in the count when
    // ready is decided. Only a beat that closes a final-pulse gate commits
    // pixels (LANES of them), and such beats are at least four accepted beats
    // apart, so those four beats hold at most LANES uncounted pixels. Ready is
    // therefore kept only while outstanding + LANES <= QUEUE_DEPTH.
    reg  [7:0]            outstanding;

    wire [7:0] commit_count = pixel_commit ? COMMIT_STEP : 8'd0;
    wire [7:0] taken_count  = pixel_taken ? 8'd1 : 8'd0;

    always @(posedge clk) begin
        if (reset) begin
            outstanding <= 8'd0;
        end
        else begin
            outstanding <= outstanding + commit_count - taken_count;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            ready_port <= 1'b0;
        end
        else begin
            ready_port <= core_configured & core_enable & (outstanding <= CREDIT_LIMIT);
        end
    end

    assign iq_ready = ready_port;

endmodule
