// ============================================================================
// cfe_line_buffer.v    Previous-pulse line buffer, four banks
// ============================================================================

module cfe_line_buffer #(
    parameter LANES = 1
) (
    input                     clk,
    input                     reset,
    input                     test_enable,

    input                     sample_valid,
    input  [32*LANES-1:0]     sample_data,
    input  [7:0]              sample_depth,
    input  [3:0]              sample_line,
    input                     sample_line_last,
    input                     sample_first_pulse,
    input                     sample_final_pulse,
    input                     sample_tile_start,

    output reg                lane_valid,
    output reg [32*LANES-1:0] lane_sample,
    output reg [32*LANES-1:0] lane_previous,
    output reg [7:0]          lane_depth,
    output reg [3:0]          lane_line,
    output reg                lane_first_pulse,
    output reg                lane_final_pulse
);

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // Every access is issued by a beat, one cycle after the beat leaves the
    // sequencer, from registers that drive the macro pins. A lane reads at
    // phase 0 of gate g the previous pulse's word g+1 (word 0 of its next
    // line at g = 63), and writes at phase 2 the word it completed at phase 3
    // of the gate before. Each lane thus makes at most one access per beat,
    // and lane i only reaches banks b with b mod LANES = i, so two accesses
    // never meet on a bank whatever the gaps between beats. The read word is
    // registered in the cycle after the read and used at the next phase 0,
    // which comes at least four cycles after the read.
    wire [1:0] phase  = sample_depth[1:0];
    wire [5:0] gate   = sample_depth[7:2];
    wire       gate_end = gate == 6'd63;

    // A read is needed unless the word it fetches belongs to pulse 0.
    wire next_in_tile  = ~(gate_end & sample_line_last & sample_final_pulse);
    wire next_is_first = sample_first_pulse & ~(gate_end & sample_line_last);
    wire read_needed   = next_in_tile & ~next_is_first;

    // ------------------------------------------------------------------------
    // Clock gate for the data registers
    // ------------------------------------------------------------------------

    reg  [3:0]            read_return;
    wire                  data_clk;

    cfe_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (sample_valid | (|read_return)),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    // ------------------------------------------------------------------------
    // Sample pipeline to the lanes
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 1'b0;
        end
        else begin
            lane_valid <= sample_valid;
        end
    end

    always @(posedge data_clk) begin
        if (sample_valid) begin
            lane_sample      <= sample_data;
            lane_depth       <= sample_depth;
            lane_line        <= sample_line;
            lane_first_pulse <= sample_first_pulse;
            lane_final_pulse <= sample_final_pulse;
        end
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    reg  [3:0]            bank_enable;
    reg  [LANES-1:0]      bank_write;
    reg  [8*LANES-1:0]    bank_address;
    wire [128*LANES-1:0]  hold_word;
    wire [127:0]          bank_read_data [0:3];
    wire [4*LANES-1:0]    lane_bank_read;
    wire [4*LANES-1:0]    lane_bank_write;
    wire [LANES-1:0]      lane_read;
    wire [LANES-1:0]      lane_write;
    wire [8*LANES-1:0]    lane_address;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : line_bank
            localparam integer OWNER = b % LANES;

            always @(posedge clk) begin
                if (reset) begin
                    bank_enable[b] <= 1'b0;
                    read_return[b] <= 1'b0;
                end
                else begin
                    bank_enable[b] <= lane_bank_read[4*OWNER+b] | lane_bank_write[4*OWNER+b];
                    read_return[b] <= bank_enable[b] & ~bank_write[OWNER];
                end
            end

            cfe_sram_256x128 u_ram (
                .clk        (clk),
                .enable     (bank_enable[b]),
                .write      (bank_write[OWNER]),
                .address    (bank_address[8*OWNER+7:8*OWNER]),
                .write_data (hold_word[128*OWNER+127:128*OWNER]),
                .read_data  (bank_read_data[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            localparam [3:0] LANE_LINE = i;
            localparam [3:0] LINE_STEP = LANES;

            wire [31:0]  sample    = sample_data[32*i+31:32*i];
            wire [3:0]   this_line = sample_line + LANE_LINE;
            wire [3:0]   next_line = sample_line_last ? LANE_LINE : this_line + LINE_STEP;
            wire [1:0]   read_bank = gate_end ? next_line[1:0] : this_line[1:0];
            wire [7:0]   read_address = gate_end ? {next_line[3:2], 6'd0} : {this_line[3:2], gate + 6'd1};

            reg  [95:0]  collect;
            reg  [127:0] hold;
            reg  [7:0]   hold_address;
            reg  [1:0]   hold_bank;
            reg          write_pending;
            reg  [127:0] next_word;
            reg  [95:0]  current_word;

            // Word collection
            always @(posedge data_clk) begin
                if (sample_valid & (phase == 2'd0)) begin
                    collect[31:0] <= sample;
                end
                if (sample_valid & (phase == 2'd1)) begin
                    collect[63:32] <= sample;
                end
                if (sample_valid & (phase == 2'd2)) begin
                    collect[95:64] <= sample;
                end
                if (sample_valid & (phase == 2'd3)) begin
                    hold         <= {sample, collect};
                    hold_address <= {this_line[3:2], gate};
                    hold_bank    <= this_line[1:0];
                end
            end

            // Words of the final pulse are never read, so they are not
            // written, and a word left over from a dropped tile is discarded.
            always @(posedge clk) begin
                if (reset) begin
                    write_pending <= 1'b0;
                end
                else if (sample_valid & sample_tile_start) begin
                    write_pending <= 1'b0;
                end
                else if (sample_valid & (phase == 2'd3) & ~sample_final_pulse) begin
                    write_pending <= 1'b1;
                end
                else if (lane_write[i]) begin
                    write_pending <= 1'b0;
                end
            end

            assign lane_read[i]  = sample_valid & (phase == 2'd0) & read_needed;
            assign lane_write[i] = sample_valid & (phase == 2'd2) & write_pending;
            assign lane_address[8*i+7:8*i] = lane_write[i] ? hold_address : read_address;
            assign hold_word[128*i+127:128*i] = hold;

            genvar k;
            for (k = 0; k < 4; k = k + 1) begin : select
                localparam [1:0] BANK = k;

                if (k % LANES == i) begin : owned
                    assign lane_bank_read[4*i+k]  = lane_read[i] & (read_bank == BANK);
                    assign lane_bank_write[4*i+k] = lane_write[i] & (hold_bank == BANK);
                end
                else begin : foreign
                    assign lane_bank_read[4*i+k]  = 1'b0;
                    assign lane_bank_write[4*i+k] = 1'b0;
                end
            end

            always @(posedge data_clk) begin
                if (lane_read[i] | lane_write[i]) begin
                    bank_write[i]               <= lane_write[i];
                    bank_address[8*i+7:8*i]     <= lane_address[8*i+7:8*i];
                end
            end

            // Read return through the rotation (4:1 with one lane)
            reg  [127:0] returned;
            reg          returned_any;
            integer      r;

            always @(*) begin
                returned     = 128'd0;
                returned_any = 1'b0;
                for (r = i; r < 4; r = r + LANES) begin
                    returned     = returned | ({128{read_return[r]}} & bank_read_data[r]);
                    returned_any = returned_any | read_return[r];
                end
            end

            always @(posedge data_clk) begin
                if (returned_any) begin
                    next_word <= returned;
                end
            end

            // Previous pulse's sample, in step with the current one
            always @(posedge data_clk) begin
                if (sample_valid & (phase == 2'd0)) begin
                    current_word <= next_word[127:32];
                end
            end

            always @(posedge data_clk) begin
                if (sample_valid) begin
                    if (sample_first_pulse) begin
                        lane_previous[32*i+31:32*i] <= 32'd0;
                    end
                    else begin
                        case (phase)
                            2'd0:    lane_previous[32*i+31:32*i] <= next_word[31:0];
                            2'd1:    lane_previous[32*i+31:32*i] <= current_word[31:0];
                            2'd2:    lane_previous[32*i+31:32*i] <= current_word[63:32];
                            default: lane_previous[32*i+31:32*i] <= current_word[95:64];
                        endcase
                    end
                end
            end
        end
    endgenerate

endmodule
