// ============================================================================
// curlew_cfe.v         Color-flow velocity estimator slice, top level
// ============================================================================

module curlew_cfe #(
    parameter LANES = 1
) (
    input                  clk,
    input                  rst_n,

    input                  iq_valid,
    input  [32*LANES-1:0]  iq_data,
    input                  iq_first,
    input                  iq_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input                  iq_reject,
    /* verilator lint_on UNUSEDSIGNAL */
    output                 iq_ready,

    output                 px_valid,
    output [47:0]          px_data,
    input                  px_ready,

    input                  hclk,
    input                  hresetn,
    input                  hsel,
    input  [7:0]           haddr,
    input  [1:0]           htrans,
    input                  hwrite,
    input  [2:0]           hsize,
    input  [31:0]          hwdata,
    input                  hready,
    output [31:0]          hrdata,
    output                 hreadyout,
    output                 hresp,

    input                  scan_en,
    input                  test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]          scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]          scan_out
);

    // ------------------------------------------------------------------------
    // Output queue depth
    // ------------------------------------------------------------------------

    // A gate's pixels hold credit from cycle n+3 after their beat is accepted
    // at edge n until two cycles after they are taken at px_ready. Lane 0's
    // pixel reaches the estimator in cycle n+12, and with two lanes lane 1's
    // in n+14. The estimator completes the queue entry 34 cycles later and
    // offers it two cycles after that, so with px_ready held high lane 0's
    // pixel holds credit in cycles n+3 to n+49 and lane 1's in n+3 to n+51.
    // Gates close at most once in four beats, so with two lanes at most
    // 12 x 2 + 1 = 25 pixels hold credit at once (13 with one), and iq_ready
    // stays high while 25 + LANES entries fit. The 32 entries are sized for
    // two lanes and leave room for nine more cycles of estimator latency.
    localparam QUEUE_DEPTH = 32;

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------

    wire                   reset;

    cfe_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .reset     (reset)
    );

    // ------------------------------------------------------------------------
    // Register file and crossings
    // ------------------------------------------------------------------------

    wire                   applied_enable;
    wire [6:0]             applied_ensemble;
    wire [16:0]            applied_f_demod;
    wire [23:0]            applied_power_floor;
    wire [23:0]            applied_power_ceiling;
    wire [1:0]             abort_count;
    wire                   status_ready;
    wire                   status_tile_active;
    wire                   status_framing_error;
    wire [15:0]            status_tile_count;

    wire                   core_configured;
    wire                   core_enable;
    wire [6:0]             core_ensemble;
    wire [16:0]            core_f_demod;
    wire [23:0]            core_power_floor;
    wire [23:0]            core_power_ceiling;
    wire                   core_abort;
    wire                   core_tile_active;
    wire                   core_framing_error;
    wire                   core_tile_done;

    cfe_registers #(
        .LANES (LANES)
    ) u_registers (
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .test_enable           (scan_en),
        .hsel                  (hsel),
        .haddr                 (haddr),
        .htrans                (htrans),
        .hwrite                (hwrite),
        .hsize                 (hsize),
        .hwdata                (hwdata),
        .hready                (hready),
        .hrdata                (hrdata),
        .hreadyout             (hreadyout),
        .hresp                 (hresp),
        .applied_enable        (applied_enable),
        .applied_ensemble      (applied_ensemble),
        .applied_f_demod       (applied_f_demod),
        .applied_power_floor   (applied_power_floor),
        .applied_power_ceiling (applied_power_ceiling),
        .abort_count           (abort_count),
        .status_ready          (status_ready),
        .status_tile_active    (status_tile_active),
        .status_framing_error  (status_framing_error),
        .status_tile_count     (status_tile_count)
    );

    cfe_crossing u_crossing (
        .hclk                  (hclk),
        .hresetn               (hresetn),
        .clk                   (clk),
        .reset                 (reset),
        .test_enable           (scan_en),
        .fabric_enable         (applied_enable),
        .fabric_ensemble       (applied_ensemble),
        .fabric_f_demod        (applied_f_demod),
        .fabric_power_floor    (applied_power_floor),
        .fabric_power_ceiling  (applied_power_ceiling),
        .fabric_abort_count    (abort_count),
        .fabric_ready          (status_ready),
        .fabric_tile_active    (status_tile_active),
        .fabric_framing_error  (status_framing_error),
        .fabric_tile_count     (status_tile_count),
        .core_configured       (core_configured),
        .core_enable           (core_enable),
        .core_ensemble         (core_ensemble),
        .core_f_demod          (core_f_demod),
        .core_power_floor      (core_power_floor),
        .core_power_ceiling    (core_power_ceiling),
        .core_abort            (core_abort),
        .core_tile_active      (core_tile_active),
        .core_framing_error    (core_framing_error),
        .core_tile_done        (core_tile_done)
    );

    // ------------------------------------------------------------------------
    // Input stage and sequencer
    // ------------------------------------------------------------------------

    wire                   beat_valid;
    wire [32*LANES-1:0]    beat_data;
    wire                   beat_first;
    wire                   beat_last;
    wire                   pixel_commit;

    cfe_input #(
        .LANES       (LANES),
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_input (
        .clk             (clk),
        .reset           (reset),
        .iq_valid        (iq_valid),
        .iq_data         (iq_data),
        .iq_first        (iq_first),
        .iq_last         (iq_last),
        .iq_ready        (iq_ready),
        .core_configured (core_configured),
        .core_enable     (core_enable),
        .pixel_commit    (pixel_commit),
        .px_valid        (px_valid),
        .px_ready        (px_ready),
        .beat_valid      (beat_valid),
        .beat_data       (beat_data),
        .beat_first      (beat_first),
        .beat_last       (beat_last)
    );

    wire                   sample_valid;
    wire [32*LANES-1:0]    sample_data;
    wire [7:0]             sample_depth;
    wire [3:0]             sample_line;
    wire                   sample_line_last;
    wire                   sample_first_pulse;
    wire                   sample_final_pulse;
    wire                   sample_tile_start;
    wire [16:0]            tile_f_demod;
    wire [23:0]            tile_power_floor;
    wire [23:0]            tile_power_ceiling;

    cfe_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                (clk),
        .reset              (reset),
        .beat_valid         (beat_valid),
        .beat_data          (beat_data),
        .beat_first         (beat_first),
        .beat_last          (beat_last),
        .core_ensemble      (core_ensemble),
        .core_f_demod       (core_f_demod),
        .core_power_floor   (core_power_floor),
        .core_power_ceiling (core_power_ceiling),
        .core_abort         (core_abort),
        .sample_valid       (sample_valid),
        .sample_data        (sample_data),
        .sample_depth       (sample_depth),
        .sample_line        (sample_line),
        .sample_line_last   (sample_line_last),
        .sample_first_pulse (sample_first_pulse),
        .sample_final_pulse (sample_final_pulse),
        .sample_tile_start  (sample_tile_start),
        .pixel_commit       (pixel_commit),
        .tile_f_demod       (tile_f_demod),
        .tile_power_floor   (tile_power_floor),
        .tile_power_ceiling (tile_power_ceiling),
        .core_tile_active   (core_tile_active),
        .core_framing_error (core_framing_error),
        .core_tile_done     (core_tile_done)
    );

    // ------------------------------------------------------------------------
    // Line buffer and lanes
    // ------------------------------------------------------------------------

    wire                   lane_valid;
    wire [32*LANES-1:0]    lane_sample;
    wire [32*LANES-1:0]    lane_previous;
    wire [7:0]             lane_depth;
    wire [3:0]             lane_line;
    wire                   lane_first_pulse;
    wire                   lane_final_pulse;

    cfe_line_buffer #(
        .LANES (LANES)
    ) u_line_buffer (
        .clk                (clk),
        .reset              (reset),
        .test_enable        (scan_en),
        .sample_valid       (sample_valid),
        .sample_data        (sample_data),
        .sample_depth       (sample_depth),
        .sample_line        (sample_line),
        .sample_line_last   (sample_line_last),
        .sample_first_pulse (sample_first_pulse),
        .sample_final_pulse (sample_final_pulse),
        .sample_tile_start  (sample_tile_start),
        .lane_valid         (lane_valid),
        .lane_sample        (lane_sample),
        .lane_previous      (lane_previous),
        .lane_depth         (lane_depth),
        .lane_line          (lane_line),
        .lane_first_pulse   (lane_first_pulse),
        .lane_final_pulse   (lane_final_pulse)
    );

    wire [LANES-1:0]       sum_valid;
    wire [26*LANES-1:0]    sum_slow_re;
    wire [26*LANES-1:0]    sum_slow_im;
    wire [26*LANES-1:0]    sum_fast_re;
    wire [26*LANES-1:0]    sum_fast_im;
    wire [26*LANES-1:0]    sum_power;

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : lane
            cfe_lane u_lane (
                .clk          (clk),
                .reset        (reset),
                .test_enable  (scan_en),
                .sample_valid (lane_valid),
                .sample       (lane_sample[32*i+31:32*i]),
                .previous     (lane_previous[32*i+31:32*i]),
                .slow_zero    (lane_first_pulse),
                .depth        (lane_depth),
                .sum_valid    (sum_valid[i]),
                .sum_slow_re  (sum_slow_re[26*i+25:26*i]),
                .sum_slow_im  (sum_slow_im[26*i+25:26*i]),
                .sum_fast_re  (sum_fast_re[26*i+25:26*i]),
                .sum_fast_im  (sum_fast_im[26*i+25:26*i]),
                .sum_power    (sum_power[26*i+25:26*i])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Accumulator and estimator
    // ------------------------------------------------------------------------

    wire                   pixel_valid;
    wire                   pixel_first;
    wire                   pixel_last;
    wire [31:0]            pixel_slow_re;
    wire [31:0]            pixel_slow_im;
    wire [31:0]            pixel_fast_re;
    wire [31:0]            pixel_fast_im;
    wire [31:0]            pixel_power;

    cfe_accumulator #(
        .LANES (LANES)
    ) u_accumulator (
        .clk              (clk),
        .reset            (reset),
        .test_enable      (scan_en),
        .lane_valid       (lane_valid),
        .lane_depth       (lane_depth),
        .lane_line        (lane_line),
        .lane_first_pulse (lane_first_pulse),
        .lane_final_pulse (lane_final_pulse),
        .sum_valid        (sum_valid),
        .sum_slow_re      (sum_slow_re),
        .sum_slow_im      (sum_slow_im),
        .sum_fast_re      (sum_fast_re),
        .sum_fast_im      (sum_fast_im),
        .sum_power        (sum_power),
        .pixel_valid      (pixel_valid),
        .pixel_first      (pixel_first),
        .pixel_last       (pixel_last),
        .pixel_slow_re    (pixel_slow_re),
        .pixel_slow_im    (pixel_slow_im),
        .pixel_fast_re    (pixel_fast_re),
        .pixel_fast_im    (pixel_fast_im),
        .pixel_power      (pixel_power)
    );

    cfe_estimator #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_estimator (
        .clk           (clk),
        .reset         (reset),
        .test_enable   (scan_en),
        .pixel_valid   (pixel_valid),
        .pixel_first   (pixel_first),
        .pixel_last    (pixel_last),
        .slow_re       (pixel_slow_re),
        .slow_im       (pixel_slow_im),
        .fast_re       (pixel_fast_re),
        .fast_im       (pixel_fast_im),
        .power         (pixel_power),
        .f_demod       (tile_f_demod),
        .power_floor   (tile_power_floor),
        .power_ceiling (tile_power_ceiling),
        .px_valid      (px_valid),
        .px_data       (px_data),
        .px_ready      (px_ready)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The chains are stitched by the flow. iq_reject and scan_in are unread
    // in this revision.
    assign scan_out = 16'd0;

endmodule
