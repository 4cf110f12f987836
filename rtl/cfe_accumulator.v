// ============================================================================
// cfe_accumulator.v    Pixel sums, banked read-modify-write
// ============================================================================

module cfe_accumulator #(
    parameter LANES = 1
) (
    input                     clk,
    input                     reset,
    input                     test_enable,

    input                     lane_valid,
    input  [7:0]              lane_depth,
    input  [3:0]              lane_line,
    input                     lane_first_pulse,
    input                     lane_final_pulse,

    input  [LANES-1:0]        sum_valid,
    input  [26*LANES-1:0]     sum_slow_re,
    input  [26*LANES-1:0]     sum_slow_im,
    input  [26*LANES-1:0]     sum_fast_re,
    input  [26*LANES-1:0]     sum_fast_im,
    input  [26*LANES-1:0]     sum_power,

    output                    pixel_valid,
    output                    pixel_first,
    output                    pixel_last,
    output [31:0]             pixel_slow_re,
    output [31:0]             pixel_slow_im,
    output [31:0]             pixel_fast_re,
    output [31:0]             pixel_fast_im,
    output [31:0]             pixel_power
);

    localparam integer SLOTS     = 2 * LANES + 2;
    localparam [3:0]   LINE_LAST = 15;

    // Tag fields
    localparam integer TAG_LAST  = 0;
    localparam integer TAG_FIRST = 1;
    localparam integer TAG_FINAL = 2;
    localparam integer TAG_CLEAR = 3;
    localparam integer TAG_GATE  = 4;
    localparam integer TAG_LINE  = 10;
    localparam integer TAG_BITS  = 14;

    // ------------------------------------------------------------------------
    // Schedule
    // ------------------------------------------------------------------------

    // The lanes present a gate's last sample in cycle c and its sums in cycle
    // c+8. Lane 0's slot takes cycles c+6 to c+9 so that its sums meet the
    // registered read word in the add at c+8, and its pixel goes to the
    // estimator at c+9. Lane i runs 2i cycles behind lane 0 on held sums, so
    // the lanes' pixels reach the estimator two cycles apart. Slot k of lane
    // i is slot stage 2i+k below. A lane's gates are at least four cycles
    // apart, so its slots never overlap, and lane i only reaches banks b
    // with b mod LANES = i.

    // ------------------------------------------------------------------------
    // Clock gate for the data registers
    // ------------------------------------------------------------------------

    reg  [4:0]            wait_pipe;
    reg  [SLOTS-1:0]      slot_valid;
    wire                  data_clk;

    cfe_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (lane_valid | (|wait_pipe) | (|slot_valid) | (|sum_valid)),
        .test_enable (test_enable),
        .gated_clk   (data_clk)
    );

    // ------------------------------------------------------------------------
    // Gate tags
    // ------------------------------------------------------------------------

    wire capture = lane_valid & (lane_depth[1:0] == 2'b11);
    wire [5:0] capture_gate = lane_depth[7:2];

    wire capture_first = lane_final_pulse & (lane_line == 4'd0) & (capture_gate == 6'd0);
    wire capture_last  = lane_final_pulse & (lane_line == LINE_LAST - (LANES - 1)) & (capture_gate == 6'd63);

    wire [TAG_BITS-1:0] capture_tag = {lane_line, capture_gate, lane_first_pulse, lane_final_pulse, capture_first, capture_last};

    // Two tags are in flight at most between capture and issue.
    reg  [TAG_BITS-1:0]   ring [0:1];
    reg                   ring_write;
    reg                   ring_read;

    wire issue = wait_pipe[4];
    wire [TAG_BITS-1:0] issue_tag = ring[ring_read];

    always @(posedge clk) begin
        if (reset) begin
            wait_pipe  <= 5'd0;
            ring_write <= 1'b0;
            ring_read  <= 1'b0;
        end
        else begin
            wait_pipe <= {wait_pipe[3:0], capture};
            if (capture) begin
                ring_write <= ~ring_write;
            end
            if (issue) begin
                ring_read <= ~ring_read;
            end
        end
    end

    always @(posedge data_clk) begin
        if (capture) begin
            ring[ring_write] <= capture_tag;
        end
    end

    // ------------------------------------------------------------------------
    // Slot stages
    // ------------------------------------------------------------------------

    reg  [TAG_BITS-1:0]   slot_tag [0:SLOTS-1];
    integer               s;

    always @(posedge clk) begin
        if (reset) begin
            slot_valid <= {SLOTS{1'b0}};
        end
        else begin
            slot_valid <= {slot_valid[SLOTS-2:0], issue};
        end
    end

    always @(posedge data_clk) begin
        slot_tag[0] <= issue_tag;
        for (s = 1; s < SLOTS; s = s + 1) begin
            slot_tag[s] <= slot_tag[s-1];
        end
    end

    // ------------------------------------------------------------------------
    // Banks
    // ------------------------------------------------------------------------

    reg  [3:0]            bank_enable;
    reg  [LANES-1:0]      bank_write;
    reg  [8*LANES-1:0]    bank_address;
    wire [160*LANES-1:0]  bank_write_data;
    wire [127:0]          lag_read_data   [0:3];
    wire [31:0]           power_read_data [0:3];
    wire [4*LANES-1:0]    lane_bank_enable;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : lag_bank
            localparam integer OWNER = b % LANES;

            always @(posedge clk) begin
                if (reset) begin
                    bank_enable[b] <= 1'b0;
                end
                else begin
                    bank_enable[b] <= lane_bank_enable[4*OWNER+b];
                end
            end

            cfe_sram_256x128 u_ram (
                .clk        (clk),
                .enable     (bank_enable[b]),
                .write      (bank_write[OWNER]),
                .address    (bank_address[8*OWNER+7:8*OWNER]),
                .write_data (bank_write_data[160*OWNER+127:160*OWNER]),
                .read_data  (lag_read_data[b])
            );
        end

        for (b = 0; b < 4; b = b + 1) begin : power_bank
            localparam integer OWNER = b % LANES;

            cfe_sram_256x32 u_ram (
                .clk        (clk),
                .enable     (bank_enable[b]),
                .write      (bank_write[OWNER]),
                .address    (bank_address[8*OWNER+7:8*OWNER]),
                .write_data (bank_write_data[160*OWNER+159:160*OWNER+128]),
                .read_data  (power_read_data[b])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [LANES-1:0]      lane_emit;
    wire [160*LANES-1:0]  lane_sums;
    wire [LANES-1:0]      lane_first;
    wire [LANES-1:0]      lane_last;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            localparam [3:0] LANE_LINE = i;

            // Slot tags of this lane
            wire                issue_valid;
            wire [TAG_BITS-1:0] issue_slot;
            wire [TAG_BITS-1:0] read_slot   = slot_tag[2*i];
            wire [TAG_BITS-1:0] add_slot    = slot_tag[2*i+2];
            wire [TAG_BITS-1:0] write_slot  = slot_tag[2*i+3];

            wire [3:0] issue_line  = issue_slot[TAG_LINE+3:TAG_LINE] + LANE_LINE;
            wire [1:0] read_bank   = read_slot[TAG_LINE+1:TAG_LINE] + LANE_LINE[1:0];
            wire [3:0] add_line    = add_slot[TAG_LINE+3:TAG_LINE] + LANE_LINE;
            wire [7:0] issue_address = {issue_line[3:2], issue_slot[TAG_GATE+5:TAG_GATE]};
            wire [7:0] add_address   = {add_line[3:2], add_slot[TAG_GATE+5:TAG_GATE]};

            if (i == 0) begin : first_issue
                assign issue_valid = issue;
                assign issue_slot  = issue_tag;
            end
            else begin : later_issue
                assign issue_valid = slot_valid[2*i-1];
                assign issue_slot  = slot_tag[2*i-1];
            end

            // Sums of this lane at the add
            wire [129:0] lane_result = {sum_power[26*i+25:26*i],
                                        sum_fast_im[26*i+25:26*i],
                                        sum_fast_re[26*i+25:26*i],
                                        sum_slow_im[26*i+25:26*i],
                                        sum_slow_re[26*i+25:26*i]};
            wire [129:0] add_sums;
            wire         sums_present;

            if (i == 0) begin : direct
                assign add_sums     = lane_result;
                assign sums_present = sum_valid[i];
            end
            else begin : held
                reg  [129:0]     held_sums;
                reg  [2*i-1:0]   held_valid;

                always @(posedge data_clk) begin
                    if (sum_valid[i]) begin
                        held_sums <= lane_result;
                    end
                end

                always @(posedge clk) begin
                    if (reset) begin
                        held_valid <= {2*i{1'b0}};
                    end
                    else begin
                        held_valid <= {held_valid[2*i-2:0], sum_valid[i]};
                    end
                end

                assign add_sums     = held_sums;
                assign sums_present = held_valid[2*i-1];
            end

            // Pulse 0 needs no read and the final pulse no write, because
            // the next tile starts by clearing every pixel.
            wire read_now  = issue_valid & ~issue_slot[TAG_CLEAR];
            wire add_now   = slot_valid[2*i+2] & sums_present;
            wire write_now = add_now & ~add_slot[TAG_FINAL];

            genvar k;
            for (k = 0; k < 4; k = k + 1) begin : select
                localparam [1:0] BANK = k;

                if (k % LANES == i) begin : owned
                    assign lane_bank_enable[4*i+k] = (read_now & (issue_line[1:0] == BANK)) | (write_now & (add_line[1:0] == BANK));
                end
                else begin : foreign
                    assign lane_bank_enable[4*i+k] = 1'b0;
                end
            end

            always @(posedge data_clk) begin
                if (read_now | write_now) begin
                    bank_write[i]           <= write_now;
                    bank_address[8*i+7:8*i] <= write_now ? add_address : issue_address;
                end
            end

            // Read return through the rotation. On pulse 0 no bank is selected,
            // so the stored value is replaced by zero without a further mux.
            wire [3:0]   read_select;
            reg  [159:0] read_word;
            reg  [159:0] returned;
            integer      r;

            for (k = 0; k < 4; k = k + 1) begin : return_select
                localparam [1:0] BANK = k;

                if (k % LANES == i) begin : owned
                    reg selected;

                    always @(posedge clk) begin
                        if (reset) begin
                            selected <= 1'b0;
                        end
                        else begin
                            selected <= slot_valid[2*i] & ~read_slot[TAG_CLEAR] & (read_bank == BANK);
                        end
                    end

                    assign read_select[k] = selected;
                end
                else begin : foreign
                    assign read_select[k] = 1'b0;
                end
            end

            always @(*) begin
                returned = 160'd0;
                for (r = i; r < 4; r = r + LANES) begin
                    returned = returned | ({160{read_select[r]}} & {power_read_data[r], lag_read_data[r]});
                end
            end

            always @(posedge data_clk) begin
                read_word <= returned;
            end

            // Sum
            reg  [159:0] sum_word;
            reg          emit;

            always @(posedge data_clk) begin
                if (add_now) begin
                    sum_word[31:0]    <= read_word[31:0]    + {{6{add_sums[25]}},  add_sums[25:0]};
                    sum_word[63:32]   <= read_word[63:32]   + {{6{add_sums[51]}},  add_sums[51:26]};
                    sum_word[95:64]   <= read_word[95:64]   + {{6{add_sums[77]}},  add_sums[77:52]};
                    sum_word[127:96]  <= read_word[127:96]  + {{6{add_sums[103]}}, add_sums[103:78]};
                    sum_word[159:128] <= read_word[159:128] + {6'd0, add_sums[129:104]};
                end
            end

            always @(posedge clk) begin
                if (reset) begin
                    emit <= 1'b0;
                end
                else begin
                    emit <= add_now & add_slot[TAG_FINAL];
                end
            end

            assign bank_write_data[160*i+159:160*i] = sum_word;
            assign lane_sums[160*i+159:160*i]       = sum_word;
            assign lane_emit[i]                     = emit;
            assign lane_first[i]                    = (i == 0) & write_slot[TAG_FIRST];
            assign lane_last[i]                     = (i == LANES - 1) & write_slot[TAG_LAST];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pixels to the estimator
    // ------------------------------------------------------------------------

    // The estimator registers the pixel as it arrives, so the sum registers
    // feed it through the lane select alone. At most one lane emits in a
    // cycle.
    reg  [159:0]          emitted;
    reg                   emitted_first;
    reg                   emitted_last;
    integer               e;

    always @(*) begin
        emitted       = 160'd0;
        emitted_first = 1'b0;
        emitted_last  = 1'b0;
        for (e = 0; e < LANES; e = e + 1) begin
            emitted       = emitted | ({160{lane_emit[e]}} & lane_sums[160*e+:160]);
            emitted_first = emitted_first | (lane_emit[e] & lane_first[e]);
            emitted_last  = emitted_last | (lane_emit[e] & lane_last[e]);
        end
    end

    assign pixel_valid   = |lane_emit;
    assign pixel_first   = emitted_first;
    assign pixel_last    = emitted_last;
    assign pixel_slow_re = emitted[31:0];
    assign pixel_slow_im = emitted[63:32];
    assign pixel_fast_re = emitted[95:64];
    assign pixel_fast_im = emitted[127:96];
    assign pixel_power   = emitted[159:128];

endmodule
