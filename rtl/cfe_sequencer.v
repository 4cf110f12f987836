// ============================================================================
// cfe_sequencer.v      Tile counts, framing and tile configuration
// ============================================================================

module cfe_sequencer #(
    parameter LANES = 1
) (
    input                     clk,
    input                     reset,

    input                     beat_valid,
    input  [32*LANES-1:0]     beat_data,
    input                     beat_first,
    input                     beat_last,

    input  [6:0]              core_ensemble,
    input  [16:0]             core_f_demod,
    input  [23:0]             core_power_floor,
    input  [23:0]             core_power_ceiling,
    input                     core_abort,

    output reg                sample_valid,
    output reg [32*LANES-1:0] sample_data,
    output reg [7:0]          sample_depth,
    output reg [3:0]          sample_line,
    output reg                sample_line_last,
    output reg                sample_first_pulse,
    output reg                sample_final_pulse,
    output reg                sample_tile_start,
    output reg                pixel_commit,

    output reg [16:0]         tile_f_demod,
    output reg [23:0]         tile_power_floor,
    output reg [23:0]         tile_power_ceiling,

    output reg                core_tile_active,
    output reg                core_framing_error,
    output reg                core_tile_done
);

    localparam [3:0]   LINE_STEP    = LANES;
    localparam integer NEXT_TO_LAST = 16 - 2 * LANES;

    // ------------------------------------------------------------------------
    // Position of the next beat
    // ------------------------------------------------------------------------

    // line is the line of lane 0. The end flags are kept one beat ahead so
    // the framing decision reads registers only.
    reg  [7:0]  depth;
    reg  [3:0]  line;
    reg  [6:0]  pulses_left;
    reg         depth_end;
    reg         line_end;
    reg         first_pulse;
    reg         final_pulse;
    reg         tile_end;
    reg         expect_first;

    reg  [16:0] pending_f_demod;
    reg  [23:0] pending_power_floor;
    reg  [23:0] pending_power_ceiling;

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    // An abort drops the tile before the beat of the same cycle is judged, so
    // a beat with iq_first still starts the next tile.
    wire in_tile   = core_tile_active & ~core_abort;
    wire expecting = expect_first & ~core_abort;

    wire start        = beat_valid & beat_first & ~beat_last;
    wire framed       = beat_valid & ~beat_first & in_tile & (beat_last == tile_end);
    wire complete     = framed & beat_last;
    wire advance      = framed & ~beat_last;
    wire misframed    = beat_valid & ~beat_first & in_tile & (beat_last != tile_end);
    wire stray        = beat_valid & ~beat_first & expecting;
    wire restart      = beat_valid & beat_first & in_tile;
    wire early_last   = beat_valid & beat_first & beat_last;
    wire framing_error = misframed | stray | restart | early_last;

    always @(posedge clk) begin
        if (reset) begin
            core_tile_active <= 1'b0;
            expect_first     <= 1'b0;
        end
        else if (start) begin
            core_tile_active <= 1'b1;
            expect_first     <= 1'b0;
        end
        else if (complete) begin
            core_tile_active <= 1'b0;
            expect_first     <= 1'b1;
        end
        else if (framing_error | core_abort) begin
            core_tile_active <= 1'b0;
            expect_first     <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            core_framing_error <= 1'b0;
            core_tile_done     <= 1'b0;
        end
        else begin
            core_framing_error <= framing_error;
            core_tile_done     <= complete;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Every count is loaded by the tile's first beat, so none needs a reset.
    always @(posedge clk) begin
        if (start) begin
            depth       <= 8'd1;
            line        <= 4'd0;
            pulses_left <= core_ensemble - 7'd1;
            depth_end   <= 1'b0;
            line_end    <= 1'b0;
            first_pulse <= 1'b1;
            final_pulse <= 1'b0;
            tile_end    <= 1'b0;
        end
        else if (advance) begin
            depth     <= depth + 8'd1;
            depth_end <= depth == 8'd254;
            tile_end  <= (depth == 8'd254) & line_end & final_pulse;
            if (depth_end) begin
                line     <= line_end ? 4'd0 : line + LINE_STEP;
                line_end <= ~line_end & (line == NEXT_TO_LAST[3:0]);
            end
            if (depth_end & line_end) begin
                pulses_left <= pulses_left - 7'd1;
                first_pulse <= 1'b0;
                final_pulse <= pulses_left == 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Kept sample
    // ------------------------------------------------------------------------

    wire keep = start | framed;

    always @(posedge clk) begin
        if (reset) begin
            sample_valid <= 1'b0;
            pixel_commit <= 1'b0;
        end
        else begin
            sample_valid <= keep;
            pixel_commit <= framed & final_pulse & (depth[1:0] == 2'b11);
        end
    end

    always @(posedge clk) begin
        if (beat_valid) begin
            sample_data <= beat_data;
        end
    end

    always @(posedge clk) begin
        if (keep) begin
            sample_depth       <= start ? 8'd0 : depth;
            sample_line        <= start ? 4'd0 : line;
            sample_line_last   <= start ? 1'b0 : line_end;
            sample_first_pulse <= start | first_pulse;
            sample_final_pulse <= ~start & final_pulse;
            sample_tile_start  <= start;
        end
    end

    // ------------------------------------------------------------------------
    // Tile configuration
    // ------------------------------------------------------------------------

    // The estimator's fields are loaded by the beat that closes pixel (0, 0)
    // of the final pulse. The next tile can only start after that beat, so a
    // tile dropped by a new iq_first still sends its own values.
    always @(posedge clk) begin
        if (start) begin
            pending_f_demod       <= core_f_demod;
            pending_power_floor   <= core_power_floor;
            pending_power_ceiling <= core_power_ceiling;
        end
    end

    always @(posedge clk) begin
        if (framed & final_pulse & (line == 4'd0) & (depth == 8'd3)) begin
            tile_f_demod       <= pending_f_demod;
            tile_power_floor   <= pending_power_floor;
            tile_power_ceiling <= pending_power_ceiling;
        end
    end

endmodule
