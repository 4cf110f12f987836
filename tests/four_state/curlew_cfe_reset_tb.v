// ============================================================================
// curlew_cfe_reset_tb.v   Control outputs known after reset from X
// ============================================================================

`timescale 1ns / 1ps

module curlew_cfe_reset_tb;

  localparam LANES         = 1;
  localparam REVISION      = 0;
  localparam CORE_RESET    = 16;
  localparam FABRIC_RESET  = 8;
  localparam ID_VALUE      = 32'hCFE1_0000 | (REVISION << 8) | LANES;

  // Register offsets
  localparam ID            = 8'h00;
  localparam CTRL          = 8'h04;
  localparam ENSEMBLE      = 8'h08;
  localparam F_DEMOD       = 8'h0C;
  localparam POWER_FLOOR   = 8'h10;
  localparam POWER_CEILING = 8'h14;
  localparam STATUS        = 8'h18;
  localparam TILE_COUNT    = 8'h1C;
  localparam UNMAPPED      = 8'h40;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  reg clk = 1'b0;
  reg hclk = 1'b0;

  always #0.5 clk = ~clk;
  always #1.25 hclk = ~hclk;

  reg                 rst_n = 1'b0;
  reg                 iq_valid = 1'b0;
  reg  [32*LANES-1:0] iq_data = {32*LANES{1'b0}};
  reg                 iq_first = 1'b0;
  reg                 iq_last = 1'b0;
  reg                 iq_reject = 1'b0;
  wire                iq_ready;
  wire                px_valid;
  wire [47:0]         px_data;
  reg                 px_ready = 1'b1;
  reg                 hresetn = 1'b0;
  reg                 hsel = 1'b0;
  reg  [7:0]          haddr = 8'd0;
  reg  [1:0]          htrans = 2'b00;
  reg                 hwrite = 1'b0;
  reg  [2:0]          hsize = 3'd2;
  reg  [31:0]         hwdata = 32'd0;
  wire [31:0]         hrdata;
  wire                hreadyout;
  wire                hresp;
  reg                 scan_en = 1'b0;
  reg                 test_mode = 1'b0;
  reg  [15:0]         scan_in = 16'd0;
  wire [15:0]         scan_out;

  // One slave on the bus, so it sees its own hreadyout
  wire hready = hreadyout;

  curlew_cfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .iq_valid  (iq_valid),
    .iq_data   (iq_data),
    .iq_first  (iq_first),
    .iq_last   (iq_last),
    .iq_reject (iq_reject),
    .iq_ready  (iq_ready),
    .px_valid  (px_valid),
    .px_data   (px_data),
    .px_ready  (px_ready),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown monitor
  // --------------------------------------------------------------------------

  // Outputs: 0 iq_ready, 1 px_valid, 2 scan_out, 3 hreadyout, 4 hresp
  reg          core_checking = 1'b0;
  reg          fabric_checking = 1'b0;
  integer      core_samples = 0;
  integer      fabric_samples = 0;
  integer      unknown_samples = 0;
  reg  [4:0]   unknown_seen = 5'd0;
  real         unknown_time [0:4];

  task note_unknown(input integer output_index);
    begin
      if (!unknown_seen[output_index]) begin
        unknown_seen[output_index] = 1'b1;
        unknown_time[output_index] = $realtime;
      end
      unknown_samples = unknown_samples + 1;
    end
  endtask

  always @(negedge clk) begin
    if (core_checking) begin
      core_samples = core_samples + 1;
      if ((^iq_ready) === 1'bx)
        note_unknown(0);
      if ((^px_valid) === 1'bx)
        note_unknown(1);
      if ((^scan_out) === 1'bx)
        note_unknown(2);
    end
  end

  always @(negedge hclk) begin
    if (fabric_checking) begin
      fabric_samples = fabric_samples + 1;
      if ((^hreadyout) === 1'bx)
        note_unknown(3);
      if ((^hresp) === 1'bx)
        note_unknown(4);
    end
  end

  // --------------------------------------------------------------------------
  // AHB master
  // --------------------------------------------------------------------------

  reg  [31:0] read_data;
  reg         response_error;
  integer     transfers = 0;
  integer     bench_errors = 0;
  integer     waits;

  // Single transfer with an idle cycle after it. The response is taken in
  // the middle of the cycle whose closing edge ends the data phase.
  task transfer(input write, input [7:0] address, input [2:0] size, input [31:0] data);
    begin
      @(posedge hclk);
      hsel <= 1'b1;
      htrans <= 2'b10;
      haddr <= address;
      hwrite <= write;
      hsize <= size;

      @(posedge hclk);
      hsel <= 1'b0;
      htrans <= 2'b00;
      hwdata <= write ? data : 32'd0;

      @(negedge hclk);
      waits = 0;
      while (hreadyout !== 1'b1 && waits < 8) begin
        @(negedge hclk);
        waits = waits + 1;
      end
      read_data = hrdata;
      response_error = hresp;
      transfers = transfers + 1;
    end
  endtask

  task write_register(input [7:0] address, input [31:0] data);
    begin
      transfer(1'b1, address, 3'd2, data);
      if (response_error !== 1'b0) begin
        $display("FOUR-STATE FAIL: write of 0x%08h to 0x%02h answered with hresp %b", data, address, response_error);
        bench_errors = bench_errors + 1;
      end
    end
  endtask

  task read_register(input [7:0] address);
    begin
      transfer(1'b0, address, 3'd2, 32'd0);
      if (response_error !== 1'b0) begin
        $display("FOUR-STATE FAIL: read of 0x%02h answered with hresp %b", address, response_error);
        bench_errors = bench_errors + 1;
      end
    end
  endtask

  task expect_id;
    begin
      read_register(ID);
      if (read_data !== ID_VALUE) begin
        $display("FOUR-STATE FAIL: ID reads 0x%08h, not 0x%08h", read_data, ID_VALUE);
        bench_errors = bench_errors + 1;
      end
    end
  endtask

  task await_ready;
    integer polls;
    begin
      polls = 0;
      read_register(STATUS);
      while (read_data[0] !== 1'b1 && polls < 40) begin
        read_register(STATUS);
        polls = polls + 1;
      end
      if (read_data[0] !== 1'b1) begin
        $display("FOUR-STATE FAIL: STATUS.READY not set after %0d reads", polls + 1);
        bench_errors = bench_errors + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Beat source
  // --------------------------------------------------------------------------

  // Random samples, iq_first on the stream's first beat after each restart
  reg     streaming = 1'b0;
  reg     restart = 1'b0;
  integer beat_index = 0;
  integer beats_accepted = 0;
  integer seed = 7;
  integer lane;

  always @(posedge clk) begin
    if (iq_valid === 1'b1 && iq_ready === 1'b1)
      beats_accepted <= beats_accepted + 1;

    if (restart) begin
      iq_valid <= 1'b0;
      beat_index <= 0;
    end else if (streaming) begin
      if (iq_valid !== 1'b1 || iq_ready === 1'b1) begin
        iq_valid <= 1'b1;
        for (lane = 0; lane < LANES; lane = lane + 1)
          iq_data[32*lane +: 32] <= $random(seed);
        iq_first <= (beat_index == 0);
        beat_index <= beat_index + 1;
      end
    end else begin
      iq_valid <= 1'b0;
    end
  end

  task await_beats(input integer count);
    integer target;
    integer cycles;
    begin
      target = beats_accepted + count;
      cycles = 0;
      while (beats_accepted < target && cycles < 4 * count + 200) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (beats_accepted < target) begin
        $display("FOUR-STATE FAIL: %0d of %0d beats accepted", count - (target - beats_accepted), count);
        bench_errors = bench_errors + 1;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  integer output_index;

  initial begin
    // Both resets from an unknown start, at their minimum lengths. The core
    // reset acts at the third clk edge, through the synchronizer, and the
    // fabric reset at the first hclk edge. Outputs are checked from there on.
    fork
      begin
        repeat (3) @(posedge clk);
        core_checking <= 1'b1;
        repeat (CORE_RESET - 3) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        @(posedge hclk);
        fabric_checking <= 1'b1;
        repeat (FABRIC_RESET - 1) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join

    // Configuration, an ERROR response and the core's READY
    expect_id;
    write_register(ENSEMBLE, 32'd8);
    write_register(F_DEMOD, 32'h0000_8000);
    write_register(POWER_FLOOR, 32'h0000_0010);
    write_register(POWER_CEILING, 32'h00FF_FFFF);
    transfer(1'b1, CTRL, 3'd0, 32'h0000_0003);
    if (response_error !== 1'b1) begin
      $display("FOUR-STATE FAIL: byte write to CTRL not answered with ERROR");
      bench_errors = bench_errors + 1;
    end
    write_register(CTRL, 32'h0000_0003);
    await_ready;

    // Stream, abort and status accesses
    streaming = 1'b1;
    await_beats(60);
    write_register(CTRL, 32'h0000_0005);
    read_register(TILE_COUNT);
    read_register(UNMAPPED);
    write_register(STATUS, 32'h0000_0100);
    repeat (40) @(posedge clk);

    // Core reset alone, while beats are offered
    @(posedge clk);
    rst_n <= 1'b0;
    restart <= 1'b1;
    repeat (CORE_RESET) @(posedge clk);
    rst_n <= 1'b1;
    restart <= 1'b0;
    await_beats(60);

    // Fabric reset alone, then ENABLE again
    @(posedge hclk);
    hresetn <= 1'b0;
    repeat (FABRIC_RESET) @(posedge hclk);
    hresetn <= 1'b1;
    expect_id;
    read_register(CTRL);
    write_register(CTRL, 32'h0000_0003);
    await_ready;
    await_beats(40);
    repeat (20) @(posedge clk);

    // Verdict
    if (unknown_seen) begin
      for (output_index = 0; output_index < 5; output_index = output_index + 1) begin
        if (unknown_seen[output_index])
          $display("FOUR-STATE FAIL: %0s unknown at %0.1f ns",
                   output_index == 0 ? "iq_ready" :
                   output_index == 1 ? "px_valid" :
                   output_index == 2 ? "scan_out" :
                   output_index == 3 ? "hreadyout" : "hresp",
                   unknown_time[output_index]);
      end
    end else if (bench_errors == 0) begin
      $display("FOUR-STATE PASS: %0d clk and %0d hclk samples, %0d AHB transfers, %0d beats accepted",
               core_samples, fabric_samples, transfers, beats_accepted);
    end
    $display("FOUR-STATE end at %0.1f ns, %0d unknown samples", $realtime, unknown_samples);
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("FOUR-STATE FAIL: watchdog expired at %0.1f ns", $realtime);
    $finish;
  end

endmodule
