// ============================================================================
// curlew_cfe_tb.sv   Self-checking top-level testbench of the slice
// ============================================================================

`timescale 1ns/1ps

module curlew_cfe_tb;

  // ==========================================================================
  // Sizes, register map and constants
  // ==========================================================================

  localparam int LANES           = 1;
  localparam int REVISION        = 0;
  localparam int BEATS_PER_PULSE = 16 * 256 / LANES;
  localparam int DATA_BITS       = 32 * LANES;
  localparam int BEAT_BITS       = DATA_BITS + 4;

  localparam int BEAT_DEPTH      = 1 << 19;
  localparam int PIXEL_DEPTH     = 1 << 14;
  localparam int SEGMENT_LIMIT   = 64;
  localparam int ITEM_LIMIT      = 256;
  localparam int QUEUE_LIMIT     = 256;
  localparam int CAPTURE_LIMIT   = 4096;

  localparam logic [7:0] ID_ADDRESS            = 8'h00;
  localparam logic [7:0] CTRL_ADDRESS          = 8'h04;
  localparam logic [7:0] ENSEMBLE_ADDRESS      = 8'h08;
  localparam logic [7:0] F_DEMOD_ADDRESS       = 8'h0C;
  localparam logic [7:0] POWER_FLOOR_ADDRESS   = 8'h10;
  localparam logic [7:0] POWER_CEILING_ADDRESS = 8'h14;
  localparam logic [7:0] STATUS_ADDRESS        = 8'h18;
  localparam logic [7:0] TILE_COUNT_ADDRESS    = 8'h1C;

  localparam logic [31:0] ID_VALUE             = {16'hCFE1, 8'(REVISION), 8'(LANES)};
  localparam logic [31:0] CTRL_ENABLE          = 32'h1;
  localparam logic [31:0] CTRL_APPLY           = 32'h2;
  localparam logic [31:0] CTRL_ABORT           = 32'h4;
  localparam logic [31:0] STATUS_READY         = 32'h001;
  localparam logic [31:0] STATUS_TILE_ACTIVE   = 32'h002;
  localparam logic [31:0] STATUS_FRAMING_ERROR = 32'h100;

  localparam int DEFAULT_ENSEMBLE      = 8;
  localparam int DEFAULT_F_DEMOD       = 32'h8000;
  localparam int DEFAULT_POWER_FLOOR   = 0;
  localparam int DEFAULT_POWER_CEILING = 32'hFF_FFFF;

  // play and scoreboard modes of an item
  localparam int MODE_EXACT   = 0;
  localparam int MODE_CUT     = 1;
  localparam int MODE_NONE    = 2;
  localparam int MODE_CAPTURE = 3;

  // px_ready drive modes
  localparam int READY_HIGH    = 0;
  localparam int READY_RANDOM  = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_LOW     = 3;

  localparam int CONFIGURATION_HCLK = 32;
  localparam int SWEEP_TRIALS       = 24;
  localparam int SWEEP_SPACING      = 120;
  localparam int TILE_TRIALS        = 15;
  localparam int STATUS_POLLS       = 128;
  localparam int FABRIC_POLLS       = 80;
  localparam int STALE_F_DEMOD      = 41237;
  localparam longint NEVER          = 64'h7FFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Ports of the slice
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic        iq_valid;
  logic [DATA_BITS-1:0] iq_data;
  logic        iq_first;
  logic        iq_last;
  logic        iq_reject;
  wire         iq_ready;
  wire         px_valid;
  wire  [47:0] px_data;
  logic        px_ready;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        hsel;
  logic [7:0]  haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  // a single slave, so hready is its own hreadyout
  assign hready = hreadyout;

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

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name = "";
  string  cases_directory = "tests/cases";
  int     seed = 1;
  real    clk_period = 1.0;
  real    hclk_period = 2.5;
  bit     failed = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;
  longint watchdog_cycles = 800000;
  longint progress_cycle = 0;
  bit     monitors_on = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s cycle %0d hclk %0d time %0t: %s", test_name, cycle, hcycle, $time, reason);
    end
    $finish;
  endtask

  task automatic step(input string what);
    $display("cycle %0d: %s", cycle, what);
  endtask

  function automatic string hex48(input logic [47:0] word);
    return $sformatf("%012h (flags %02h power %06h velocity %0d)", word, word[47:40], word[39:16],
                     $signed(word[15:0]));
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  // A beat word is {1'b0, reject, last, first, iq_data}. The top bit of an
  // unfilled entry and bit 47 of an unfilled pixel are set, which no file has.
  logic [BEAT_BITS-1:0] beat_memory [BEAT_DEPTH];
  logic [47:0] pixel_memory   [PIXEL_DEPTH];
  logic [31:0] segment_memory [8 * SEGMENT_LIMIT];

  int segment_total = 0;
  int beat_fill = 0;
  int pixel_fill = 0;
  int seg_ensemble      [SEGMENT_LIMIT];
  int seg_f_demod       [SEGMENT_LIMIT];
  int seg_power_floor   [SEGMENT_LIMIT];
  int seg_power_ceiling [SEGMENT_LIMIT];
  int seg_beat_start    [SEGMENT_LIMIT];
  int seg_beat_count    [SEGMENT_LIMIT];
  int seg_pixel_start   [SEGMENT_LIMIT];
  int seg_pixel_count   [SEGMENT_LIMIT];
  bit seg_complete      [SEGMENT_LIMIT];

  task automatic clear_vectors();
    for (int i = 0; i < BEAT_DEPTH; i++) beat_memory[i] = {1'b1, {(BEAT_BITS - 1){1'b0}}};
    for (int i = 0; i < PIXEL_DEPTH; i++) pixel_memory[i] = {1'b1, 47'd0};
    for (int i = 0; i < 8 * SEGMENT_LIMIT; i++) segment_memory[i] = 32'hFFFF_FFFF;
  endtask

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) fail($sformatf("vector file %s missing", path));
    $fclose(handle);
  endtask

  // Loads NAME's three files behind what is already loaded and returns the
  // index of its first segment, with the expected pixels from PIXELS_FILE.
  task automatic load_case(input string name, output int first_segment, input string pixels_file = ".pixels.hex");
    string prefix;
    int    beats;
    int    pixels;
    int    added;

    prefix = {cases_directory, "/", name};
    require_file({prefix, ".segments.hex"});
    require_file({prefix, ".beats.hex"});
    require_file({prefix, pixels_file});

    first_segment = segment_total;
    $readmemh({prefix, ".segments.hex"}, segment_memory, 8 * segment_total);
    added = 0;
    while (segment_total + added < SEGMENT_LIMIT && segment_memory[8 * (segment_total + added) + 7] == 32'd0)
      added++;
    if (added == 0) fail($sformatf("case %s has no segment", name));

    beats = 0;
    pixels = 0;
    for (int s = segment_total; s < segment_total + added; s++) begin
      seg_ensemble[s]      = int'(segment_memory[8 * s + 0]);
      seg_f_demod[s]       = int'(segment_memory[8 * s + 1]);
      seg_power_floor[s]   = int'(segment_memory[8 * s + 2]);
      seg_power_ceiling[s] = int'(segment_memory[8 * s + 3]);
      seg_beat_count[s]    = int'(segment_memory[8 * s + 4]);
      seg_pixel_count[s]   = int'(segment_memory[8 * s + 5]);
      seg_complete[s]      = segment_memory[8 * s + 6][0];
      seg_beat_start[s]    = beat_fill + beats;
      seg_pixel_start[s]   = pixel_fill + pixels;
      beats  += seg_beat_count[s];
      pixels += seg_pixel_count[s];
    end
    if (beat_fill + beats >= BEAT_DEPTH || pixel_fill + pixels >= PIXEL_DEPTH)
      fail($sformatf("case %s does not fit the bench memories", name));

    $readmemh({prefix, ".beats.hex"}, beat_memory, beat_fill);
    $readmemh({prefix, pixels_file}, pixel_memory, pixel_fill);
    if (beats > 0 && (beat_memory[beat_fill + beats - 1][BEAT_BITS-1] || !beat_memory[beat_fill + beats][BEAT_BITS-1]))
      fail($sformatf("%s.beats.hex does not hold the %0d beats of its segments", name, beats));
    if (pixels > 0 && (pixel_memory[pixel_fill + pixels - 1][47] || !pixel_memory[pixel_fill + pixels][47]))
      fail($sformatf("%s%s does not hold the %0d pixels of its segments", name, pixels_file, pixels));

    segment_total += added;
    beat_fill     += beats;
    pixel_fill    += pixels;
    $display("case %s: %0d segments, %0d beats, %0d pixels", name, added, beats, pixels);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic        queue_write   [QUEUE_LIMIT];
  logic [7:0]  queue_address [QUEUE_LIMIT];
  logic [31:0] queue_wdata   [QUEUE_LIMIT];
  logic [2:0]  queue_size    [QUEUE_LIMIT];
  logic [1:0]  queue_trans   [QUEUE_LIMIT];
  logic        queue_select  [QUEUE_LIMIT];
  logic [31:0] queue_rdata   [QUEUE_LIMIT];
  logic        queue_error   [QUEUE_LIMIT];
  int          queue_waits   [QUEUE_LIMIT];
  longint      queue_hcycle  [QUEUE_LIMIT];

  int  pushed = 0;
  int  issued = 0;
  int  completed = 0;
  bit  address_phase = 1'b0;
  int  address_slot = 0;
  bit  data_phase = 1'b0;
  int  data_slot = 0;
  int  data_waits = 0;
  bit  error_first = 1'b0;
  bit  issue_hold = 1'b0;
  bit  bus_locked = 1'b0;
  int  reset_request = 0;
  int  reset_left = 10;
  int  reset_length = 10;
  longint fabric_release_hcycle = 0;

  task automatic drive_next_address();
    int slot;
    if (!issue_hold && issued < pushed) begin
      slot = issued % QUEUE_LIMIT;
      hsel   <= queue_select[slot];
      haddr  <= queue_address[slot];
      htrans <= queue_trans[slot];
      hwrite <= queue_write[slot];
      hsize  <= queue_size[slot];
      address_phase = 1'b1;
      address_slot  = slot;
      issued++;
    end
    else begin
      // idle cycles carry random address-phase signals with HTRANS IDLE
      hsel   <= 1'($urandom);
      haddr  <= 8'($urandom);
      htrans <= 2'b00;
      hwrite <= 1'($urandom);
      hsize  <= 3'($urandom);
      address_phase = 1'b0;
    end
  endtask

  task automatic finish_transfer(input int slot, input logic [31:0] rdata, input logic error, input int waits);
    queue_rdata[slot]  = rdata;
    queue_error[slot]  = error;
    queue_waits[slot]  = waits;
    queue_hcycle[slot] = hcycle;
    completed++;
    progress_cycle = cycle;
  endtask

  function automatic bit word_read_phase();
    return data_phase && !queue_write[data_slot] && queue_size[data_slot] == 3'd2
           && queue_address[data_slot][1:0] == 2'b00;
  endfunction

  always @(posedge hclk) begin
    hcycle++;

    if (monitors_on && reset_left == 0 && !word_read_phase() && hrdata !== 32'd0)
      fail($sformatf("hrdata is %08h outside the data phase of a word read", hrdata));

    if (reset_left > 0) begin
      // the slave answers OKAY with hreadyout high throughout the reset
      if (monitors_on && reset_left < reset_length && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("hreadyout low or hresp high while hresetn is low");
      reset_left--;
      if (reset_left == 0) begin
        hresetn <= 1'b1;
        fabric_release_hcycle = hcycle;
        issue_hold = 1'b0;
        error_first = 1'b0;
        data_phase = 1'b0;
        drive_next_address();
      end
    end
    else if (reset_request > 0 && !address_phase && !data_phase) begin
      hresetn <= 1'b0;
      reset_left = reset_request;
      reset_length = reset_request;
      reset_request = 0;
      hsel   <= 1'b0;
      htrans <= 2'b00;
    end
    else if (hreadyout === 1'b1) begin
      if (data_phase) begin
        if (hresp === 1'b1 && !error_first) fail("ERROR response without its first cycle (hreadyout low)");
        if (hresp !== 1'b1 && error_first) fail("ERROR response lasted one cycle");
        finish_transfer(data_slot, hrdata, hresp === 1'b1, data_waits);
      end
      else if (monitors_on && hresp !== 1'b0) begin
        fail("hresp high outside a data phase");
      end
      error_first = 1'b0;
      data_phase = 1'b0;
      hwdata <= $urandom;
      if (address_phase) begin
        if (queue_select[address_slot] && queue_trans[address_slot][1]) begin
          data_phase = 1'b1;
          data_slot  = address_slot;
          data_waits = 0;
          if (queue_write[address_slot]) hwdata <= queue_wdata[address_slot];
        end
        else begin
          finish_transfer(address_slot, 32'd0, 1'b0, 0);
        end
      end
      drive_next_address();
    end
    else if (monitors_on) begin
      if (!data_phase) fail("hreadyout low with no transfer in its data phase");
      if (hresp === 1'b1) begin
        if (error_first) fail("ERROR response held low for more than one cycle");
        error_first = 1'b1;
      end
      else begin
        if (error_first) fail("hresp fell between the two ERROR cycles");
        data_waits++;
        if (data_waits > 8) fail("more than eight wait states on one transfer");
      end
    end
  end

  task automatic bus_lock();
    while (bus_locked) @(posedge hclk);
    bus_locked = 1'b1;
  endtask

  task automatic bus_unlock();
    bus_locked = 1'b0;
  endtask

  function automatic int push(input bit write, input logic [7:0] address, input logic [31:0] data,
                              input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10,
                              input bit select = 1'b1);
    int slot;
    slot = pushed % QUEUE_LIMIT;
    queue_write[slot]   = write;
    queue_address[slot] = address;
    queue_wdata[slot]   = data;
    queue_size[slot]    = size;
    queue_trans[slot]   = trans;
    queue_select[slot]  = select;
    pushed++;
    return pushed - 1;
  endfunction

  task automatic wait_done(input int index);
    while (completed <= index) @(posedge hclk);
  endtask

  // Checks a finished transfer's response, wait states included: a word
  // write of ENSEMBLE takes one before its OKAY or its two ERROR cycles,
  // and every other access none.
  task automatic check_response(input int index, input bit expect_error, input string what);
    int slot;
    int allowed;
    slot = index % QUEUE_LIMIT;
    allowed = (queue_write[slot] && queue_address[slot] == ENSEMBLE_ADDRESS && queue_size[slot] == 3'd2) ? 1 : 0;
    if (queue_error[slot] !== expect_error)
      fail($sformatf("%s: %s response, expected %s", what, queue_error[slot] ? "ERROR" : "OKAY",
                     expect_error ? "ERROR" : "OKAY"));
    if (queue_waits[slot] != allowed)
      fail($sformatf("%s: %0d wait states, expected %0d", what, queue_waits[slot], allowed));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    int index;
    bus_lock();
    index = push(1'b1, address, data, size);
    wait_done(index);
    bus_unlock();
    check_response(index, expect_error, $sformatf("write %08h to %02h (size %0d)", data, address, size));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data,
                               input bit expect_error = 1'b0, input logic [2:0] size = 3'd2);
    int index;
    bus_lock();
    index = push(1'b0, address, 32'd0, size);
    wait_done(index);
    bus_unlock();
    check_response(index, expect_error, $sformatf("read of %02h (size %0d)", address, size));
    data = queue_rdata[index % QUEUE_LIMIT];
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  task automatic expect_read(input int index, input logic [31:0] expected, input string what);
    logic [31:0] data;
    data = queue_rdata[index % QUEUE_LIMIT];
    if (data !== expected) fail($sformatf("%s: read %08h, expected %08h", what, data, expected));
  endtask

  // Polls a register until it matches, for status that crosses from clk.
  task automatic await_register(input logic [7:0] address, input logic [31:0] expected, input string what,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input int limit_hclk = 128);
    logic [31:0] data;
    longint start;
    start = hcycle;
    forever begin
      read_register(address, data);
      if ((data & mask) === (expected & mask)) break;
      if (hcycle - start > limit_hclk)
        fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h) within %0d hclk cycles",
                       what, address, data, expected, mask, limit_hclk));
    end
  endtask

  // Holds hresetn low for LENGTH hclk cycles once the bus is idle. Transfers
  // pushed before the call go out in the first cycle after hresetn rises.
  task automatic fabric_reset(input int length = 8);
    step($sformatf("fabric reset in item %0d at beat %0d", play_item, play_offset));
    issue_hold = 1'b1;
    reset_request = length;
    while (reset_request != 0) @(posedge hclk);
    while (reset_left != 0) @(posedge hclk);
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  bit     applied_known = 1'b0;
  int     applied_ensemble;
  int     applied_f_demod;
  int     applied_power_floor;
  int     applied_power_ceiling;
  longint item_gate [ITEM_LIMIT];

  // Writes a full set with CTRL = ENABLE | APPLY. The item GATE may offer its
  // first beat once 32 hclk cycles have passed after the APPLY write.
  task automatic apply_configuration(input int ensemble, input int f_demod, input int power_floor,
                                     input int power_ceiling, input int gate = -1,
                                     input logic [31:0] control = CTRL_ENABLE | CTRL_APPLY);
    int first;
    int last;
    bus_lock();
    applied_known         = 1'b1;
    applied_ensemble      = ensemble;
    applied_f_demod       = f_demod;
    applied_power_floor   = power_floor;
    applied_power_ceiling = power_ceiling;
    first = push(1'b1, ENSEMBLE_ADDRESS, ensemble);
    void'(push(1'b1, F_DEMOD_ADDRESS, f_demod));
    void'(push(1'b1, POWER_FLOOR_ADDRESS, power_floor));
    void'(push(1'b1, POWER_CEILING_ADDRESS, power_ceiling));
    last = push(1'b1, CTRL_ADDRESS, control);
    wait_done(last);
    bus_unlock();
    for (int i = first; i <= last; i++) check_response(i, 1'b0, "configuration write");
    if (gate >= 0) item_gate[gate] = queue_hcycle[last % QUEUE_LIMIT] + CONFIGURATION_HCLK;
  endtask

  task automatic apply_segment(input int segment, input int gate = -1);
    apply_configuration(seg_ensemble[segment], seg_f_demod[segment], seg_power_floor[segment],
                        seg_power_ceiling[segment], gate);
  endtask

  function automatic bit segment_applied(input int segment);
    return applied_known && applied_ensemble == seg_ensemble[segment] && applied_f_demod == seg_f_demod[segment]
           && applied_power_floor == seg_power_floor[segment]
           && applied_power_ceiling == seg_power_ceiling[segment];
  endfunction

  // ==========================================================================
  // Play list
  // ==========================================================================

  int     item_count = 0;
  int     item_segment       [ITEM_LIMIT];
  int     item_start         [ITEM_LIMIT];
  int     item_end           [ITEM_LIMIT];
  int     item_mode          [ITEM_LIMIT];
  longint item_first_cycle   [ITEM_LIMIT];
  longint item_last_cycle    [ITEM_LIMIT];
  int     item_pixels        [ITEM_LIMIT];
  longint item_first_pixel   [ITEM_LIMIT];
  longint item_last_pixel    [ITEM_LIMIT];

  // Adds beats START to END - 1 of SEGMENT (the whole segment by default).
  function automatic int queue_item(input int segment, input int mode = MODE_EXACT,
                                    input int start = 0, input int finish = -1);
    int item;
    item = item_count;
    item_segment[item]     = segment;
    item_start[item]       = start;
    item_end[item]         = finish < 0 ? seg_beat_count[segment] : finish;
    item_mode[item]        = mode;
    item_gate[item]        = NEVER;
    item_first_cycle[item] = -1;
    item_last_cycle[item]  = -1;
    item_pixels[item]      = 0;
    item_first_pixel[item] = -1;
    item_last_pixel[item]  = -1;
    item_count++;
    return item;
  endfunction

  // ==========================================================================
  // IQ stream source
  // ==========================================================================

  int     play_item = 0;
  int     play_offset = -1;
  bit     offering = 1'b0;
  bit     player_enable = 1'b1;
  int     gap_percent = 0;
  bit     skip_now = 1'b0;
  bit     skip_after = 1'b0;
  longint accepted_beats = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint last_ready_cycle = -1;
  longint align_cycle = -1;

  function automatic logic [DATA_BITS-1:0] random_data();
    logic [DATA_BITS-1:0] data;
    for (int lane = 0; lane < LANES; lane++) data[32*lane +: 32] = $urandom;
    return data;
  endfunction

  task automatic drive_idle_beat();
    iq_valid  <= core_reset_acting() ? 1'($urandom) : 1'b0;
    iq_data   <= random_data();
    iq_first  <= 1'($urandom);
    iq_last   <= 1'($urandom);
    iq_reject <= 1'($urandom);
  endtask

  task automatic close_item();
    play_item++;
    play_offset = -1;
  endtask

  // While align_cycle is set, a beat is offered only if it would be taken a
  // multiple of four cycles after align_cycle exactly when its depth is
  // 3 mod 4, so that the beats taken in those cycles close gates.
  function automatic bit beat_in_phase(input int offset);
    if (align_cycle < 0) return 1'b1;
    return ((cycle + 1 - align_cycle) - longint'(offset - 3) + 4 * BEAT_DEPTH) % 4 == 0;
  endfunction

  task automatic stream_step();
    logic [BEAT_BITS-1:0] beat;

    if (iq_ready === 1'b1) last_ready_cycle = cycle;
    if (iq_valid === 1'b1 && iq_ready === 1'b1) begin
      if (!offering) fail("bench error: a beat was taken that the source did not offer");
      if (play_offset == item_start[play_item]) item_first_cycle[play_item] = cycle;
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
      last_accept_cycle = cycle;
      accepted_beats++;
      progress_cycle = cycle;
      offering = 1'b0;
      play_offset++;
      if (play_offset == item_end[play_item]) begin
        item_last_cycle[play_item] = cycle;
        close_item();
      end
    end

    // an offered beat is only withdrawn while the core is in reset
    if (skip_now || (skip_after && !offering)) begin
      if (play_item < item_count) close_item();
      offering   = 1'b0;
      skip_now   = 1'b0;
      skip_after = 1'b0;
    end

    if (!offering) begin
      if (player_enable && play_item < item_count && hcycle >= item_gate[play_item]
          && int'($urandom_range(99)) >= gap_percent
          && beat_in_phase(play_offset < 0 ? item_start[play_item] : play_offset)) begin
        if (play_offset < 0) play_offset = item_start[play_item];
        beat = beat_memory[seg_beat_start[item_segment[play_item]] + play_offset];
        iq_valid  <= 1'b1;
        iq_reject <= beat[DATA_BITS+2];
        iq_last   <= beat[DATA_BITS+1];
        iq_first  <= beat[DATA_BITS];
        iq_data   <= beat[DATA_BITS-1:0];
        offering = 1'b1;
      end
      else begin
        drive_idle_beat();
      end
    end
  endtask

  // ==========================================================================
  // Pixel sink and scoreboard
  // ==========================================================================

  int          ready_mode = READY_HIGH;
  int          ready_percent = 100;
  int          pattern_level  [64];
  int          pattern_length [64];
  int          pattern_count = 0;
  int          pattern_index = 0;
  int          pattern_left = 0;
  bit          single_pulse = 1'b0;
  bit          phase_seen [4][LANES];
  bit          credit_stall_seen = 1'b0;
  int          ready_low_run = 0;

  int          sb_item = 0;
  int          sb_index = 0;
  longint      pixels_taken = 0;
  bit          capture_on = 1'b0;
  int          capture_count = 0;
  logic [47:0] capture_word  [CAPTURE_LIMIT];
  longint      capture_cycle [CAPTURE_LIMIT];

  logic        held_valid = 1'b0;
  logic [47:0] held_data;

  task automatic add_ready_run(input int level, input int length);
    pattern_level[pattern_count]  = level;
    pattern_length[pattern_count] = length;
    pattern_count++;
  endtask

  // Single-cycle pulses after every low run of 1 to 13 cycles reach every
  // beat phase and, with two lanes, both cycles of the two-cycle pixel
  // spacing. The long stalls fill the queue.
  task automatic build_ready_pattern();
    pattern_count = 0;
    for (int low = 1; low <= 13; low++) begin
      add_ready_run(0, low);
      add_ready_run(1, 1);
      if (low % 4 == 0) begin
        add_ready_run(0, 180 + 37 * low);
        add_ready_run(1, 1 + low);
      end
    end
    for (int i = 0; i < 12; i++) add_ready_run(i % 2, 1);
    add_ready_run(1, 23);
    pattern_index = 0;
    pattern_left  = 0;
  endtask

  task automatic ready_step();
    bit level;
    case (ready_mode)
      READY_RANDOM: level = int'($urandom_range(99)) < ready_percent;
      READY_PATTERN: begin
        if (pattern_left == 0) begin
          pattern_index = (pattern_index + 1) % pattern_count;
          pattern_left  = pattern_length[pattern_index];
        end
        level = pattern_level[pattern_index] != 0;
        single_pulse = level && pattern_left == 1 && pattern_length[pattern_index] == 1
                       && pattern_level[(pattern_index + pattern_count - 1) % pattern_count] == 0
                       && pattern_level[(pattern_index + 1) % pattern_count] == 0;
        pattern_left--;
      end
      READY_LOW: level = 1'b0;
      default: level = 1'b1;
    endcase
    if (ready_mode != READY_PATTERN) single_pulse = 1'b0;
    px_ready <= level;
  endtask

  task automatic advance_item();
    item_pixels[sb_item] = sb_index;
    sb_item++;
    sb_index = 0;
  endtask

  task automatic check_pixel(input logic [47:0] got);
    int          segment;
    int          length;
    int          mode;
    logic [47:0] expected;
    bit          placed;

    placed = 1'b0;
    while (!placed) begin
      if (sb_item >= item_count) begin
        fail($sformatf("pixel %s beyond every expected pixel", hex48(got)));
        return;
      end
      segment  = item_segment[sb_item];
      mode     = item_mode[sb_item];
      length   = (mode == MODE_NONE) ? 0 : seg_pixel_count[segment];
      expected = sb_index < length ? pixel_memory[seg_pixel_start[segment] + sb_index] : 48'd0;

      if (sb_index < length && got === expected) begin
        if (mode == MODE_CUT && sb_index == length - 1) begin
          fail($sformatf("item %0d was cut short but delivered its last pixel %s", sb_item, hex48(got)));
          return;
        end
        if (sb_index == 0) item_first_pixel[sb_item] = cycle;
        item_last_pixel[sb_item] = cycle;
        sb_index++;
        placed = 1'b1;
        if (mode == MODE_EXACT && sb_index == length) advance_item();
      end
      else if (mode != MODE_EXACT && got[40] === 1'b1) begin
        // the cut item ended, and this pixel opens a later tile
        advance_item();
      end
      else if (mode == MODE_EXACT && length == 0) begin
        advance_item();
      end
      else if (mode == MODE_NONE) begin
        fail($sformatf("pixel %s from item %0d, which must deliver none", hex48(got), sb_item));
        return;
      end
      else begin
        fail($sformatf("item %0d (segment %0d) pixel %0d: expected %s, got %s", sb_item, segment, sb_index,
                       hex48(expected), hex48(got)));
        return;
      end
    end
  endtask

  function automatic bit scoreboard_drained();
    for (int i = sb_item; i < item_count; i++) begin
      if (item_mode[i] == MODE_EXACT && seg_pixel_count[item_segment[i]] > (i == sb_item ? sb_index : 0))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic sink_step();
    // Registers start in any state, so the pixel port is judged only once
    // the power-up reset has acted.
    if (core_reset_seen && px_valid === 1'b1 && px_ready === 1'b1) begin
      pixels_taken++;
      progress_cycle = cycle;
      if (single_pulse) phase_seen[accepted_beats % 4][cycle % LANES] = 1'b1;
      if (capture_on) begin
        if (capture_count < CAPTURE_LIMIT) begin
          capture_word[capture_count]  = px_data;
          capture_cycle[capture_count] = cycle;
        end
        capture_count++;
      end
      else begin
        check_pixel(px_data);
      end
    end

    // the queue holds its word and valid until the transfer
    if (monitors_on && held_valid && !core_reset_shadow() && (px_valid !== 1'b1 || px_data !== held_data))
      fail($sformatf("px_valid or px_data changed before the transfer (held %012h, now valid %b data %012h)",
                     held_data, px_valid, px_data));
    held_valid = px_valid === 1'b1 && px_ready !== 1'b1;
    held_data  = px_data;

    if (px_ready === 1'b1) ready_low_run = 0;
    else ready_low_run++;
    if (ready_low_run > 64 && iq_ready === 1'b0 && offering) credit_stall_seen = 1'b1;
  endtask

  // ==========================================================================
  // Core reset monitor
  // ==========================================================================

  // The core's reset passes two stages and acts at the third clk edge, so
  // iq_ready and px_valid must be low whenever the third stage here is set.
  // With test_mode high the stages are bypassed and the first stage counts.
  logic reset_stage1 = 1'b0;
  logic reset_stage2 = 1'b0;
  logic reset_stage3 = 1'b0;
  bit   quiet_after_reset = 1'b0;
  bit   core_reset_seen = 1'b0;
  int   core_resets = 0;
  longint core_release_hcycle = 0;
  longint release_cycle = -1;
  bit     watch_ready_rise = 1'b0;
  longint ready_rise_cycle = -1;

  function automatic bit core_reset_shadow();
    return rst_n !== 1'b1 || reset_stage1 || reset_stage2 || reset_stage3;
  endfunction

  function automatic bit core_reset_acting();
    return test_mode === 1'b1 ? reset_stage1 : reset_stage3;
  endfunction

  task automatic reset_monitor_step();
    if (monitors_on && (core_reset_acting() || quiet_after_reset)) begin
      if (core_reset_acting() && iq_ready !== 1'b0) fail("iq_ready high while the core is in reset");
      if (px_valid !== 1'b0) fail("px_valid high during or after a core reset, before a new tile started");
    end
    if (core_reset_acting()) core_reset_seen = 1'b1;
    if (core_reset_acting()) quiet_after_reset = 1'b1;
    else if (iq_valid === 1'b1 && iq_ready === 1'b1) quiet_after_reset = 1'b0;

    // first edge after rst_n rose, and the first cycle with iq_ready high after it
    if (rst_n === 1'b1 && reset_stage1) release_cycle = cycle;
    if (watch_ready_rise && iq_ready === 1'b1) begin
      ready_rise_cycle = cycle;
      watch_ready_rise = 1'b0;
    end

    reset_stage3 = reset_stage2;
    reset_stage2 = reset_stage1;
    reset_stage1 = rst_n !== 1'b1;
  endtask

  // ==========================================================================
  // Clock-domain processes
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    reset_monitor_step();
    sink_step();
    stream_step();
    ready_step();
    scan_in <= 16'($urandom);
    if (cycle > watchdog_cycles) fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
    if (cycle - progress_cycle > 60000)
      fail($sformatf({"watchdog: no beat, pixel or bus transfer for 60000 cycles ",
                      "(item %0d beat %0d offered %b iq_ready %b, pixel item %0d index %0d)"},
                     play_item, play_offset, offering, iq_ready, sb_item, sb_index));
  end

  // ==========================================================================
  // Sequence helpers
  // ==========================================================================

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // Waits until item ITEM has had OFFSET beats of its segment accepted.
  task automatic await_beat(input int item, input int offset);
    while (play_item < item || (play_item == item && play_offset < offset)) @(posedge clk);
  endtask

  task automatic await_first_beat(input int item);
    while (item_first_cycle[item] < 0) @(posedge clk);
  endtask

  task automatic await_item_done(input int item);
    while (play_item <= item) @(posedge clk);
  endtask

  // Applies each item's set once the previous item's first beat is taken.
  task automatic configure_in_order();
    for (int i = 0; i < item_count; i++) begin
      if (i > 0) await_first_beat(i - 1);
      if (segment_applied(item_segment[i])) item_gate[i] = 0;
      else apply_segment(item_segment[i], i);
    end
  endtask

  // Drives rst_n low for LENGTH clk periods, asynchronously to the clock.
  task automatic core_reset(input int length = 16);
    real offset;
    offset = clk_period * (0.15 + 0.7 * real'($urandom_range(1000)) / 1000.0);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    core_resets++;
    repeat (length) @(posedge clk);
    #(offset);
    rst_n = 1'b1;
    core_release_hcycle = hcycle;
  endtask

  task automatic await_core_reset_acting();
    while (!core_reset_acting()) @(posedge clk);
  endtask

  // Holds rst_n low for LENGTH clk cycles and applies a set while the core is
  // in reset: a write of FIELD_ADDRESS (none if it is CTRL), then CTRL, timed
  // so that the CTRL write ends about AFTER_NS after rst_n fell. The fabric
  // side has loaded its next bundle within 5 hclk cycles of the reset acting,
  // so the write must end later than that. Returns once rst_n has risen.
  task automatic apply_in_core_reset(input int length, input real after_ns, input logic [7:0] field_address,
                                     input logic [31:0] field_value, input logic [31:0] control,
                                     output realtime apply_time);
    realtime fall_time;
    longint  acting_hcycle;
    int      first;
    int      last;
    int      transfers;

    transfers = field_address == CTRL_ADDRESS ? 1 : 2;
    fork
      core_reset(length);
    join_none
    @(negedge rst_n);
    fall_time = $realtime;
    await_core_reset_acting();
    acting_hcycle = hcycle;
    while ($realtime < fall_time + after_ns - (transfers + 3) * hclk_period) @(posedge hclk);

    bus_lock();
    first = pushed;
    if (transfers == 2) void'(push(1'b1, field_address, field_value));
    last = push(1'b1, CTRL_ADDRESS, control);
    wait_done(last);
    bus_unlock();
    apply_time = $realtime;
    for (int i = first; i <= last; i++) check_response(i, 1'b0, "write during a core reset");
    if (!core_reset_acting() || rst_n !== 1'b0 || queue_hcycle[last % QUEUE_LIMIT] < acting_hcycle + 8)
      fail("bench: the write did not end inside the core reset, 8 hclk cycles or more after it acted");
    step($sformatf("CTRL %08h ended %0.1f ns after rst_n fell (%0d hclk cycles after the reset acted), %0.1f ns before it rises",
                   control, apply_time - fall_time, queue_hcycle[last % QUEUE_LIMIT] - acting_hcycle,
                   fall_time + length * clk_period - apply_time));
    while (rst_n !== 1'b1) @(posedge clk);
  endtask

  // Waits for the stream to run out, then for every expected pixel and a
  // quiet spell, and checks that nothing is missing.
  task automatic finish_traffic(input int drain_limit = 40000);
    longint limit;
    while (play_item < item_count) @(posedge clk);
    limit = cycle + drain_limit;
    while (!scoreboard_drained() && cycle < limit) @(posedge clk);
    clk_cycles(400);
    for (int i = sb_item; i < item_count; i++) begin
      if (item_mode[i] == MODE_EXACT && seg_pixel_count[item_segment[i]] > (i == sb_item ? sb_index : 0))
        fail($sformatf("item %0d (segment %0d) delivered %0d of its %0d pixels", i, item_segment[i],
                       i == sb_item ? sb_index : 0, seg_pixel_count[item_segment[i]]));
    end
    if (offering) fail("a beat is still offered at the end of the run");
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what,
                               input logic [31:0] mask = STATUS_READY | STATUS_TILE_ACTIVE | STATUS_FRAMING_ERROR);
    await_register(STATUS_ADDRESS, expected, what, mask | 32'hFFFF_FEFC);
  endtask

  task automatic clear_framing_error();
    write_register(STATUS_ADDRESS, STATUS_FRAMING_ERROR);
    expect_register(STATUS_ADDRESS, 32'd0, "FRAMING_ERROR after write 1 to clear", STATUS_FRAMING_ERROR);
  endtask

  // Compares the captured pixels with segment SEGMENT's expected pixels.
  function automatic bit capture_matches(input int segment, output string difference);
    difference = "";
    if (capture_count != seg_pixel_count[segment]) begin
      difference = $sformatf("%0d pixels, expected %0d", capture_count, seg_pixel_count[segment]);
      return 1'b0;
    end
    for (int i = 0; i < capture_count; i++) begin
      if (capture_word[i] !== pixel_memory[seg_pixel_start[segment] + i]) begin
        difference = $sformatf("pixel %0d at cycle %0d: expected %s, got %s", i, capture_cycle[i],
                               hex48(pixel_memory[seg_pixel_start[segment] + i]), hex48(capture_word[i]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    int          first;
    logic [31:0] id;
    real         samples_per_cycle;
    real         pixels_per_cycle;
    real         tile_rate;
    int          items [4];

    load_case("workload", first);
    for (int s = 0; s < 4; s++) items[s] = queue_item(first + s);

    fork
      configure_in_order();
    join_none

    read_register(ID_ADDRESS, id);
    for (int s = 0; s < 4; s++) begin
      await_beat(items[s], 3 * BEATS_PER_PULSE);
      expect_status(STATUS_READY | STATUS_TILE_ACTIVE, "STATUS in the middle of a tile");
      await_item_done(items[s]);
      await_register(TILE_COUNT_ADDRESS, s + 1, "TILE_COUNT after a complete tile");
    end
    finish_traffic();
    expect_status(STATUS_READY, "STATUS after the workload");

    samples_per_cycle = real'(accepted_beats * LANES) / real'(last_accept_cycle - first_accept_cycle + 1);
    pixels_per_cycle = 1.0e9;
    for (int s = 0; s < 4; s++) begin
      tile_rate = real'(item_pixels[items[s]] - 1) / real'(item_last_pixel[items[s]] - item_first_pixel[items[s]]);
      if (tile_rate < pixels_per_cycle) pixels_per_cycle = tile_rate;
    end
    if (id !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", id, ID_VALUE));
    $display("FIGURE lanes %0d", id[7:0]);
    $display("FIGURE samples_per_cycle %0.6f", samples_per_cycle);
    $display("FIGURE pixels_per_cycle %0.6f", pixels_per_cycle);
    if (accepted_beats * LANES < LANES * (last_accept_cycle - first_accept_cycle + 1))
      fail($sformatf("samples_per_cycle %0.6f is below one a lane", samples_per_cycle));
    for (int s = 0; s < 4; s++) begin
      if (4 * (item_pixels[items[s]] - 1) < LANES * (item_last_pixel[items[s]] - item_first_pixel[items[s]]))
        fail($sformatf("tile %0d: pixels_per_cycle below a quarter a lane", s));
    end
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  task automatic run_backpressure();
    int first;
    int items [2];

    load_case("workload", first);
    items[0] = queue_item(first + 1);
    items[1] = queue_item(first + 3);
    build_ready_pattern();
    for (int b = 0; b < 4; b++) for (int p = 0; p < LANES; p++) phase_seen[b][p] = 1'b0;

    fork
      configure_in_order();
    join_none

    // stalls from the last pulse of the first tile into the second tile
    await_beat(items[0], 7 * BEATS_PER_PULSE - 200);
    ready_mode = READY_PATTERN;
    await_beat(items[1], 2 * BEATS_PER_PULSE);
    ready_mode = READY_HIGH;
    await_beat(items[1], 7 * BEATS_PER_PULSE + 100);
    ready_mode = READY_PATTERN;
    finish_traffic(80000);
    ready_mode = READY_HIGH;

    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < LANES; p++) begin
        if (!phase_seen[b][p])
          fail($sformatf("no single-cycle px_ready pulse took a pixel at beat phase %0d, cycle phase %0d", b, p));
      end
    end
    if (!credit_stall_seen) fail("iq_ready never fell during a long px_ready stall");
    expect_register(TILE_COUNT_ADDRESS, 2, "TILE_COUNT after two tiles");
  endtask

  // ==========================================================================
  // Run: core reset
  // ==========================================================================

  // Reads the staged set in one locked group, so that no configuration
  // write of another thread falls between the reads.
  task automatic check_registers_kept(input string what);
    int          first;
    logic [31:0] expected [5];
    logic [31:0] value;
    bus_lock();
    expected[0] = CTRL_ENABLE;
    expected[1] = applied_ensemble;
    expected[2] = applied_f_demod;
    expected[3] = applied_power_floor;
    expected[4] = applied_power_ceiling;
    first = push(1'b0, CTRL_ADDRESS, 32'd0);
    void'(push(1'b0, ENSEMBLE_ADDRESS, 32'd0));
    void'(push(1'b0, F_DEMOD_ADDRESS, 32'd0));
    void'(push(1'b0, POWER_FLOOR_ADDRESS, 32'd0));
    void'(push(1'b0, POWER_CEILING_ADDRESS, 32'd0));
    wait_done(first + 4);
    bus_unlock();
    for (int i = 0; i < 5; i++) begin
      check_response(first + i, 1'b0, what);
      value = queue_rdata[(first + i) % QUEUE_LIMIT];
      if (value !== expected[i])
        fail($sformatf("%s: register %02h reads %08h, expected %08h", what, 4 * (i + 1), value, expected[i]));
    end
  endtask

  // Cuts ITEM at beat OFFSET with a core reset of minimum length. The next
  // item's first beat is offered while the core is in reset, unless DISCARD
  // beats of the cut item are to be sent (and dropped) first. STALL holds
  // px_ready low for 80 cycles before the reset, so that the queue is full.
  task automatic cut_by_core_reset(input int item, input int offset, input int discard = 0,
                                   input bit stall = 1'b0);
    int mode;
    await_beat(item, offset);
    mode = ready_mode;
    if (stall) begin
      ready_mode = READY_LOW;
      clk_cycles(80);
    end
    step($sformatf("core reset in item %0d at beat %0d", item, play_offset));
    fork
      core_reset(16);
    join_none
    await_core_reset_acting();
    ready_mode = mode;
    if (discard == 0) skip_now = 1'b1;

    // READY and TILE_ACTIVE fall within 3 hclk cycles of the reset acting
    hclk_cycles(3);
    expect_register(STATUS_ADDRESS, 32'd0, "STATUS during a core reset", STATUS_READY | STATUS_TILE_ACTIVE);
    check_registers_kept("registers during a core reset");
    if (discard != 0) begin
      while (rst_n !== 1'b1 || core_reset_acting()) @(posedge clk);
      await_beat(item, play_offset + discard);
      skip_after = 1'b1;
    end
    while (rst_n !== 1'b1) @(posedge clk);
  endtask

  // In test mode rst_n drives the core reset directly: the core runs on with
  // rst_n high, the reset acts at the first clk edge after rst_n falls (the
  // monitor then takes the first stage), and iq_ready is back after the
  // 20th to 24th edge after it rises (22nd to 26th through the reset
  // synchronizer): the core takes the first bundle after its release only
  // as the abort reference and its configuration from the second, one
  // handshake later, which the hclk phase spreads over four edges.
  task automatic test_mode_reset();
    longint start;
    step("test_mode raised with rst_n high");
    @(posedge clk);
    #(clk_period * 0.4);
    test_mode = 1'b1;
    start = cycle;
    while (cycle < start + 200) begin
      @(posedge clk);
      if (iq_ready !== 1'b1) fail("iq_ready fell when test_mode rose with rst_n high");
    end
    expect_status(STATUS_READY, "STATUS in test mode with rst_n high");

    step("core reset in test mode");
    core_reset(16);
    watch_ready_rise = 1'b1;
    clk_cycles(60);
    if (watch_ready_rise) fail("iq_ready still low 60 cycles after a core reset in test mode");
    if (ready_rise_cycle - release_cycle < 20 || ready_rise_cycle - release_cycle > 24)
      fail($sformatf("iq_ready rose at clk edge %0d after rst_n in test mode, expected edge 20 to 24",
                     ready_rise_cycle - release_cycle));
    await_register(TILE_COUNT_ADDRESS, 0, "TILE_COUNT after a core reset in test mode");
    expect_status(STATUS_READY, "STATUS after a core reset in test mode");
    test_mode = 1'b0;
  endtask

  // Cuts ITEM in a middle pulse with a core reset of minimum length and reads
  // STATUS in every hclk cycle meanwhile. The next 600 beats of the cut tile
  // carry no iq_first and are dropped, so TILE_ACTIVE stays 0, and READY
  // rises once from the third hclk edge after the reset acts.
  task automatic status_across_core_reset(input int item);
    int          first;
    int          slot;
    longint      acting_hcycle;
    longint      rise_hcycle;
    logic [31:0] status;
    bit          window;
    bit          ready;

    await_beat(item, 2 * BEATS_PER_PULSE + int'($urandom_range(2000)));
    step($sformatf("core reset in item %0d at beat %0d with STATUS read in every hclk cycle", item, play_offset));
    bus_lock();
    first = pushed;
    for (int i = 0; i < STATUS_POLLS; i++) void'(push(1'b0, STATUS_ADDRESS, 32'd0));
    fork
      core_reset(16);
    join_none
    await_core_reset_acting();
    acting_hcycle = hcycle;
    while (rst_n !== 1'b1 || core_reset_acting()) @(posedge clk);
    await_beat(item, play_offset + 600);
    skip_after = 1'b1;
    wait_done(first + STATUS_POLLS - 1);
    bus_unlock();

    window = 1'b0;
    ready = 1'b0;
    rise_hcycle = -1;
    for (int i = 0; i < STATUS_POLLS; i++) begin
      slot = (first + i) % QUEUE_LIMIT;
      check_response(first + i, 1'b0, "STATUS read across a core reset");
      status = queue_rdata[slot];
      if (queue_hcycle[slot] >= acting_hcycle + 4) begin
        if (status[1])
          fail($sformatf("STATUS reads %08h %0d hclk cycles after a core reset acted in a tile, TILE_ACTIVE must stay 0",
                         status, queue_hcycle[slot] - acting_hcycle));
        if (!window && status[0])
          fail($sformatf("STATUS reads %08h %0d hclk cycles after a core reset acted, READY must read 0",
                         status, queue_hcycle[slot] - acting_hcycle));
        if (ready && !status[0])
          fail($sformatf("STATUS reads %08h %0d hclk cycles after a core reset acted, READY fell again after rising at %0d",
                         status, queue_hcycle[slot] - acting_hcycle, rise_hcycle - acting_hcycle));
        if (!ready && status[0]) rise_hcycle = queue_hcycle[slot];
        window = 1'b1;
        ready = status[0];
      end
    end
    if (!ready)
      fail($sformatf("READY still 0 %0d hclk cycles after a core reset acted", queue_hcycle[slot] - acting_hcycle));
    if (!failed) step($sformatf("READY rose once, %0d hclk cycles after the reset acted", rise_hcycle - acting_hcycle));
  endtask

  task automatic run_core_reset();
    int first;
    int items [6];
    int cut;

    load_case("workload", first);
    items[0] = queue_item(first + 0, MODE_NONE);
    items[1] = queue_item(first + 1);
    items[2] = queue_item(first + 2, MODE_NONE);
    items[3] = queue_item(first + 3);
    items[4] = queue_item(first + 0, MODE_CUT);
    items[5] = queue_item(first + 1);
    ready_mode = READY_RANDOM;
    ready_percent = 90;

    fork
      configure_in_order();
    join_none

    // first pulse
    cut_by_core_reset(items[0], 400 + int'($urandom_range(1500)));
    check_registers_kept("registers after a core reset");
    await_register(TILE_COUNT_ADDRESS, 0, "TILE_COUNT after a core reset");
    await_item_done(items[1]);
    await_register(TILE_COUNT_ADDRESS, 1, "TILE_COUNT after the tile that followed a core reset");

    // middle pulse, then beats of the cut tile that must be dropped silently
    cut_by_core_reset(items[2], 3 * BEATS_PER_PULSE + int'($urandom_range(4000)), 300);
    check_registers_kept("registers after a core reset");
    await_register(TILE_COUNT_ADDRESS, 0, "TILE_COUNT after a core reset");
    await_item_done(items[3]);
    expect_status(STATUS_READY, "STATUS after dropped beats and a complete tile", STATUS_READY | STATUS_FRAMING_ERROR);

    // final pulse, with px_ready held low so that the queue is full
    cut_by_core_reset(items[4], 7 * BEATS_PER_PULSE + 100 + int'($urandom_range(1800)), 0, 1'b1);
    check_registers_kept("registers after a core reset");
    finish_traffic();
    await_register(TILE_COUNT_ADDRESS, 1, "TILE_COUNT after the final tile");
    expect_status(STATUS_READY, "STATUS at the end");
    if (item_pixels[items[4]] == 0) $display("note: the final-pulse cut left no pixel");

    // STATUS in every hclk cycle across a reset in a middle pulse
    cut = queue_item(first + 2, MODE_NONE);
    apply_segment(first + 2, cut);
    status_across_core_reset(cut);
    await_item_done(cut);
    await_register(TILE_COUNT_ADDRESS, 0, "TILE_COUNT after a core reset");
    expect_status(STATUS_READY, "STATUS after the dropped beats of a cut tile");

    test_mode_reset();
  endtask

  // ==========================================================================
  // Run: fabric reset
  // ==========================================================================

  task automatic check_register_defaults(input string what);
    expect_register(ID_ADDRESS, ID_VALUE, what);
    expect_register(CTRL_ADDRESS, 32'd0, what);
    expect_register(ENSEMBLE_ADDRESS, DEFAULT_ENSEMBLE, what);
    expect_register(F_DEMOD_ADDRESS, DEFAULT_F_DEMOD, what);
    expect_register(POWER_FLOOR_ADDRESS, DEFAULT_POWER_FLOOR, what);
    expect_register(POWER_CEILING_ADDRESS, DEFAULT_POWER_CEILING, what);
  endtask

  // Holds hresetn low for 706 hclk cycles from the current beat of ITEM,
  // which ends during the reset, and reads STATUS and TILE_COUNT in turn in
  // every hclk cycle from the release on. COUNT tiles had completed before
  // ITEM, and the core's status bundle held through the reset still carries
  // that count and TILE_ACTIVE, which no read may show.
  task automatic long_fabric_reset(input int item, input int count);
    int          first;
    int          slot;
    longint      start_cycle;
    logic [31:0] value;
    bit          current;

    bus_lock();
    first = pushed;
    for (int i = 0; i < FABRIC_POLLS; i++) void'(push(1'b0, i % 2 == 0 ? STATUS_ADDRESS : TILE_COUNT_ADDRESS, 32'd0));
    fork
      fabric_reset(706);
    join_none
    while (hresetn !== 1'b0) @(posedge hclk);
    start_cycle = cycle;
    while (hresetn !== 1'b1) @(posedge hclk);
    wait_done(first + FABRIC_POLLS - 1);
    bus_unlock();
    if (item_last_cycle[item] < start_cycle)
      fail("bench: the tile did not end while hresetn was low");

    current = 1'b0;
    for (int i = 0; i < FABRIC_POLLS; i++) begin
      slot = (first + i) % QUEUE_LIMIT;
      check_response(first + i, 1'b0, "read after a long fabric reset");
      value = queue_rdata[slot];
      if (i % 2 == 0) begin
        if ((value & (STATUS_TILE_ACTIVE | STATUS_FRAMING_ERROR)) !== 32'd0)
          fail($sformatf("STATUS reads %08h in hclk cycle %0d after a fabric reset that spanned the end of a tile",
                         value, queue_hcycle[slot] - fabric_release_hcycle));
      end
      else begin
        if (value !== 32'd0 && value !== count + 1)
          fail($sformatf("TILE_COUNT reads %0d in hclk cycle %0d after a fabric reset, expected 0 or %0d",
                         value, queue_hcycle[slot] - fabric_release_hcycle, count + 1));
        if (current && value === 32'd0)
          fail($sformatf("TILE_COUNT fell back to 0 in hclk cycle %0d after a fabric reset",
                         queue_hcycle[slot] - fabric_release_hcycle));
        if (!failed && !current && value !== 32'd0)
          step($sformatf("TILE_COUNT reads %0d from hclk cycle %0d after the release", value,
                         queue_hcycle[slot] - fabric_release_hcycle));
        current = current || value !== 32'd0;
      end
    end
    if (!current) fail($sformatf("TILE_COUNT still 0 %0d hclk cycles after a fabric reset", FABRIC_POLLS));
  endtask

  task automatic run_fabric_reset();
    int          first;
    int          items [5];
    int          write_index;
    int          read_index;
    longint      release_hcycle;

    load_case("workload", first);
    items[0] = queue_item(first + 0);
    items[1] = queue_item(first + 1, MODE_NONE);
    items[2] = queue_item(first + 2);
    items[3] = queue_item(first + 3, MODE_NONE);
    items[4] = queue_item(first + 0);

    apply_segment(item_segment[items[0]], items[0]);
    await_first_beat(items[0]);
    apply_segment(item_segment[items[1]], items[1]);

    // mid-tile fabric reset, a write and a read in the first cycle after it
    await_beat(items[0], 2 * BEATS_PER_PULSE + 500);
    bus_lock();
    write_index = push(1'b1, POWER_FLOOR_ADDRESS, 32'h0012_3456);
    read_index  = push(1'b0, POWER_FLOOR_ADDRESS, 32'd0);
    fabric_reset(8);
    release_hcycle = fabric_release_hcycle;
    wait_done(read_index);
    bus_unlock();
    check_response(write_index, 1'b0, "write in the first cycle after hresetn rose");
    check_response(read_index, 1'b0, "read right after that write");
    expect_read(read_index, 32'h0012_3456, "POWER_FLOOR after the first-cycle write");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a fabric reset");
    expect_register(CTRL_ADDRESS, 32'd0, "CTRL after a fabric reset");
    expect_register(ENSEMBLE_ADDRESS, DEFAULT_ENSEMBLE, "ENSEMBLE after a fabric reset");
    expect_register(F_DEMOD_ADDRESS, DEFAULT_F_DEMOD, "F_DEMOD after a fabric reset");
    expect_register(POWER_CEILING_ADDRESS, DEFAULT_POWER_CEILING, "POWER_CEILING after a fabric reset");
    expect_register(STATUS_ADDRESS, 32'd0, "FRAMING_ERROR after a fabric reset", STATUS_FRAMING_ERROR);

    // the default ENABLE = 0 must reach the core within 32 hclk cycles
    while (hcycle < release_hcycle + CONFIGURATION_HCLK + 2) @(posedge hclk);
    @(posedge clk);
    if (iq_ready !== 1'b0) fail("iq_ready still high 32 hclk cycles after the fabric reset cleared ENABLE");
    await_register(TILE_COUNT_ADDRESS, 0, "TILE_COUNT after a fabric reset");
    apply_segment(item_segment[items[1]], items[1]);

    // an abort written before a fabric reset must not abort a later tile
    await_first_beat(items[1]);
    apply_segment(item_segment[items[2]], items[2]);
    await_beat(items[1], 2 * BEATS_PER_PULSE + 300);
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_ABORT);
    hclk_cycles(CONFIGURATION_HCLK + 8);
    expect_status(STATUS_READY, "STATUS after an abort");
    skip_after = 1'b1;
    await_first_beat(items[2]);
    await_beat(items[2], 3 * BEATS_PER_PULSE + 100);
    bus_lock();
    read_index = push(1'b0, ENSEMBLE_ADDRESS, 32'd0);
    fabric_reset(8);
    wait_done(read_index);
    bus_unlock();
    check_response(read_index, 1'b0, "read in the first cycle after hresetn rose");
    expect_read(read_index, DEFAULT_ENSEMBLE, "ENSEMBLE in the first cycle after a fabric reset");
    apply_segment(item_segment[items[3]], items[3]);
    expect_status(STATUS_READY | STATUS_TILE_ACTIVE, "STATUS after a fabric reset during a tile");
    await_register(TILE_COUNT_ADDRESS, 1, "TILE_COUNT after a fabric reset");

    // an abort written in the first cycle after a fabric reset must act
    await_first_beat(items[3]);
    await_beat(items[3], BEATS_PER_PULSE + 700);
    bus_lock();
    write_index = push(1'b1, CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY | CTRL_ABORT);
    fabric_reset(8);
    wait_done(write_index);
    bus_unlock();
    check_response(write_index, 1'b0, "abort in the first cycle after hresetn rose");
    hclk_cycles(CONFIGURATION_HCLK + 8);
    expect_status(STATUS_READY, "STATUS after an abort in the first cycle after a fabric reset");
    apply_segment(item_segment[items[4]], items[4]);
    skip_after = 1'b1;

    // long fabric reset across the end of the last tile
    await_beat(items[4], item_end[items[4]] - 290);
    long_fabric_reset(items[4], 2);

    finish_traffic();
    await_register(TILE_COUNT_ADDRESS, 3, "TILE_COUNT at the end");
    expect_status(STATUS_READY, "STATUS at the end");
  endtask

  // ==========================================================================
  // Run: both resets
  // ==========================================================================

  // Starts a framing error (a tile's first beat, then its last beat) so
  // that the status bundle carries a nonzero error count. KEEP leaves
  // FRAMING_ERROR set.
  task automatic framing_error_pair(input int segment, input bit keep = 1'b0);
    int a;
    int b;
    a = queue_item(segment, MODE_NONE, 0, 1);
    b = queue_item(segment, MODE_NONE, seg_beat_count[segment] - 1, seg_beat_count[segment]);
    item_gate[a] = 0;
    item_gate[b] = 0;
    await_item_done(b);
    expect_status(STATUS_FRAMING_ERROR, "FRAMING_ERROR after an early iq_last", STATUS_FRAMING_ERROR);
    if (!keep) clear_framing_error();
  endtask

  task automatic await_sweep_start(input longint start);
    if (hcycle >= start) fail($sformatf("bench: sweep trial due at hclk %0d could not start on time", start));
    while (hcycle < start) @(posedge hclk);
  endtask

  task automatic run_both_resets();
    int          first;
    int          tile;
    int          item;
    int          index;
    int          kind;
    int          delay;
    bit          old_outcome;
    string       difference;
    logic [31:0] status;
    realtime     apply_time;

    load_case("workload", first);
    tile = first + 3;
    hclk_period = 2.5 * 1.003;

    apply_segment(tile);
    framing_error_pair(tile);
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_ABORT);
    hclk_cycles(CONFIGURATION_HCLK + 8);

    // Fabric resets all through one tile, which must run on exactly. A
    // reset restarts both handshakes, so starting reset N at a fixed time
    // plus N hclk cycles after the previous release hits every cycle of
    // handshakes up to SWEEP_TRIALS cycles long.
    item = queue_item(tile);
    item_gate[item] = 0;
    await_beat(item, 100);
    for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
      await_sweep_start((trial == 0 ? hcycle : fabric_release_hcycle) + SWEEP_SPACING + trial);
      bus_lock();
      index = push(1'b0, STATUS_ADDRESS, 32'd0);
      fabric_reset(8);
      wait_done(index);
      bus_unlock();
      check_response(index, 1'b0, "STATUS read in the first cycle after hresetn rose");
      if ((queue_rdata[index % QUEUE_LIMIT] & ~(STATUS_READY | STATUS_TILE_ACTIVE)) !== 32'd0)
        fail($sformatf("STATUS reads %08h right after a fabric reset", queue_rdata[index % QUEUE_LIMIT]));
      hclk_cycles(trial % 7);
      apply_segment(tile);
      expect_status(STATUS_READY | STATUS_TILE_ACTIVE, "STATUS after a fabric reset during a tile");
      await_register(TILE_COUNT_ADDRESS, 0, "TILE_COUNT after a fabric reset");
    end
    if (play_item != item) fail("the tile ended before the fabric reset sweep did");
    finish_traffic();
    await_register(TILE_COUNT_ADDRESS, 1, "TILE_COUNT after the tile");

    // Core resets, then both resets together, with no tile running. Each
    // trial first leaves a new error and abort count in the handshakes, and
    // before both resets FRAMING_ERROR is left set for the fabric reset to
    // clear.
    for (int trial = 0; trial < 2 * SWEEP_TRIALS; trial++) begin
      kind = trial / SWEEP_TRIALS;
      framing_error_pair(tile, kind == 1);
      write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_ABORT);
      write_register(POWER_FLOOR_ADDRESS, trial);
      write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
      await_sweep_start((trial == 0 ? hcycle : core_release_hcycle) + 2 * SWEEP_SPACING + trial % SWEEP_TRIALS);
      if (kind == 0) begin
        core_reset(16);
      end
      else begin
        bus_lock();
        reset_request = 8;
        while (hresetn !== 1'b0) @(posedge hclk);
        #(hclk_period * real'(trial % 5) / 5.0);
        core_reset(16);
        while (reset_left != 0) @(posedge hclk);
        bus_unlock();
        check_register_defaults("registers after both resets");
        hclk_cycles(CONFIGURATION_HCLK);
        if (iq_ready !== 1'b0) fail("iq_ready high after both resets before ENABLE was applied");
        apply_segment(tile);
      end
      expect_status(STATUS_READY, "STATUS after a reset between tiles");
      await_register(TILE_COUNT_ADDRESS, 0, "TILE_COUNT after a core reset");
      hclk_cycles(16);
      expect_register(STATUS_ADDRESS, 32'd0, "FRAMING_ERROR raised by a reset", STATUS_FRAMING_ERROR);
      @(posedge clk);
      if (iq_ready !== 1'b1) fail("iq_ready low after a reset with ENABLE applied");
    end

    // Old set (ENSEMBLE 64) then the tile's own set, with a reset close
    // behind or, for the core reset, already under way while the new set is
    // written. The tile's first beat waits at the port through the reset.
    apply_segment(tile);
    capture_on = 1'b1;
    for (int trial = 0; trial < TILE_TRIALS; trial++) begin
      kind  = trial % 3;
      delay = trial / 3;
      apply_configuration(64, seg_f_demod[tile] ^ 32'h1000, 32'hFF_FFFF, 0);
      hclk_cycles(CONFIGURATION_HCLK + 8);
      capture_count = 0;
      item = queue_item(tile, MODE_CAPTURE);
      sb_item = item + 1;
      bus_lock();
      void'(push(1'b1, ENSEMBLE_ADDRESS, seg_ensemble[tile]));
      void'(push(1'b1, F_DEMOD_ADDRESS, seg_f_demod[tile]));
      void'(push(1'b1, POWER_FLOOR_ADDRESS, seg_power_floor[tile]));
      void'(push(1'b1, POWER_CEILING_ADDRESS, seg_power_ceiling[tile]));
      index = push(1'b1, CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
      if (kind == 1) begin
        hclk_cycles(2 * delay);
        fork
          core_reset(16);
        join_none
        await_core_reset_acting();
        item_gate[item] = 0;
        while (rst_n !== 1'b1) @(posedge clk);
        wait_done(index);
        bus_unlock();
      end
      else begin
        wait_done(index);
        hclk_cycles(delay);
        void'(push(1'b1, ENSEMBLE_ADDRESS, seg_ensemble[tile]));
        void'(push(1'b1, F_DEMOD_ADDRESS, seg_f_demod[tile]));
        void'(push(1'b1, POWER_FLOOR_ADDRESS, seg_power_floor[tile]));
        void'(push(1'b1, POWER_CEILING_ADDRESS, seg_power_ceiling[tile]));
        index = push(1'b1, CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
        if (kind == 0) begin
          fabric_reset(8);
          item_gate[item] = 0;
        end
        else begin
          reset_request = 8;
          issue_hold = 1'b1;
          while (hresetn !== 1'b0) @(posedge hclk);
          fork
            core_reset(16);
          join_none
          await_core_reset_acting();
          item_gate[item] = 0;
          while (rst_n !== 1'b1) @(posedge clk);
        end
        wait_done(index);
        bus_unlock();
      end
      await_item_done(item);
      clk_cycles(600);
      read_register(STATUS_ADDRESS, status);
      old_outcome = capture_count == 0 && status[8];
      if (!old_outcome && !capture_matches(tile, difference))
        fail($sformatf("reset trial %0d (kind %0d, step %0d): the tile used neither the old nor the new set: %s",
                       trial, kind, delay, difference));
      $display("reset trial %0d kind %0d: tile used the %s set", trial, kind, old_outcome ? "old" : "new");
      if (status[8]) clear_framing_error();
    end
    capture_on = 1'b0;

    // F_DEMOD applied during a long core reset
    tile = first + 2;
    apply_configuration(seg_ensemble[tile], STALE_F_DEMOD, seg_power_floor[tile], seg_power_ceiling[tile]);
    hclk_cycles(CONFIGURATION_HCLK + 8);
    item = queue_item(tile, MODE_NONE, 0, 1000);
    item_gate[item] = 0;
    await_item_done(item);
    item = queue_item(tile);
    apply_in_core_reset(159, 63.5, F_DEMOD_ADDRESS, seg_f_demod[tile], CTRL_ENABLE | CTRL_APPLY, apply_time);
    item_gate[item] = 0;
    await_first_beat(item);
    if ($realtime - apply_time < CONFIGURATION_HCLK * hclk_period)
      fail("bench: the tile's first beat was taken less than 32 hclk cycles after the APPLY");
    finish_traffic();
    await_register(TILE_COUNT_ADDRESS, 1, "TILE_COUNT after the tile that followed the reset");
  endtask

  // ==========================================================================
  // Run: config
  // ==========================================================================

  // Stages another set without APPLY, which must change nothing in use.
  task automatic stage_without_apply();
    write_register(ENSEMBLE_ADDRESS, 64);
    write_register(F_DEMOD_ADDRESS, 32'h1_FFFF);
    write_register(POWER_FLOOR_ADDRESS, 32'hFF_FFFF);
    write_register(POWER_CEILING_ADDRESS, 32'd0);
    write_register(CTRL_ADDRESS, CTRL_ENABLE);
    write_register(CTRL_ADDRESS, 32'd0);
    expect_register(ENSEMBLE_ADDRESS, 64, "staged ENSEMBLE");
    expect_register(F_DEMOD_ADDRESS, 32'h1_FFFF, "staged F_DEMOD");
    expect_register(POWER_FLOOR_ADDRESS, 32'hFF_FFFF, "staged POWER_FLOOR");
    expect_register(POWER_CEILING_ADDRESS, 32'd0, "staged POWER_CEILING");
    expect_register(CTRL_ADDRESS, 32'd0, "staged CTRL");
  endtask

  // Applies ENABLE = 0 in the final pulse: the input must stop while the
  // pixels of accepted beats still leave, and go on after ENABLE = 1.
  task automatic pause_in_final_pulse(input int item);
    int offset;
    int closed;
    await_beat(item, 7 * BEATS_PER_PULSE + 600);
    apply_configuration(applied_ensemble, applied_f_demod, applied_power_floor, applied_power_ceiling, -1,
                        CTRL_APPLY);
    hclk_cycles(CONFIGURATION_HCLK);
    offset = play_offset;
    clk_cycles(300);
    if (iq_ready !== 1'b0 || play_offset != offset) fail("the input went on with ENABLE applied as 0");

    // every gate closed by an accepted beat has delivered its pixels
    closed = LANES * ((offset - 7 * BEATS_PER_PULSE) / 4);
    if (sb_item != item || sb_index != closed)
      fail($sformatf("%0d pixels left while ENABLE was 0, expected %0d", sb_index, closed));
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
  endtask

  task automatic run_config();
    int workload;
    int weak_tile;
    int items [3];

    load_case("workload", workload);
    load_case("weak17", weak_tile);
    items[0] = queue_item(workload + 1);
    items[1] = queue_item(weak_tile);
    items[2] = queue_item(workload + 3);

    apply_segment(item_segment[items[0]], items[0]);
    await_first_beat(items[0]);
    stage_without_apply();

    // A foreign set is applied in pulse 3 of each tile, and the next tile's
    // own set late in the final pulse.
    for (int i = 1; i < 3; i++) begin
      await_beat(items[i - 1], 3 * BEATS_PER_PULSE);
      apply_configuration(64, 32'h1_FFFF, 32'hFF_FFFF, 0);
      if (i == 1) pause_in_final_pulse(items[0]);
      await_beat(items[i - 1], item_end[items[i - 1]] - 110);
      apply_segment(item_segment[items[i]], items[i]);
      stage_without_apply();
      await_first_beat(items[i]);
      if (item_first_cycle[items[i]] - item_last_cycle[items[i - 1]] > 200)
        fail("the late configuration held the stream for more than 200 cycles");
    end
    await_beat(items[2], 3 * BEATS_PER_PULSE);
    apply_configuration(64, 32'h1_FFFF, 32'hFF_FFFF, 0);
    finish_traffic();
    expect_status(STATUS_READY, "STATUS at the end");
    expect_register(TILE_COUNT_ADDRESS, 3, "TILE_COUNT at the end");
  endtask

  // ==========================================================================
  // Run: framing
  // ==========================================================================

  // Counts FRAMING_ERROR events by polling STATUS and clearing the bit,
  // which works while the errors are far apart, as in the framing case.
  int  framing_errors = 0;
  bit  framing_poll = 1'b0;

  task automatic poll_framing_errors();
    logic [31:0] status;
    while (framing_poll) begin
      read_register(STATUS_ADDRESS, status);
      if (status[8]) begin
        framing_errors++;
        step($sformatf("framing error %0d seen", framing_errors));
        write_register(STATUS_ADDRESS, STATUS_FRAMING_ERROR);
      end
      hclk_cycles(16);
    end
  endtask

  task automatic run_framing();
    int first;
    int complete;
    int incomplete;
    int item;

    load_case("framing", first);
    complete = 0;
    incomplete = 0;
    for (int s = first; s < segment_total; s++) begin
      item = queue_item(s);
      complete += seg_complete[s];
      incomplete += !seg_complete[s];
    end
    framing_poll = 1'b1;
    fork
      configure_in_order();
      poll_framing_errors();
    join_none
    await_item_done(item);
    await_register(TILE_COUNT_ADDRESS, complete, "TILE_COUNT after the framing case");
    hclk_cycles(100);
    framing_poll = 1'b0;
    finish_traffic();

    // every tile attempt that did not complete ended with one framing error
    if (framing_errors != incomplete)
      fail($sformatf("%0d framing errors reached STATUS, expected %0d", framing_errors, incomplete));
    write_register(STATUS_ADDRESS, STATUS_FRAMING_ERROR);
    item = queue_item(first + 1, MODE_NONE, 5000, 5001);
    item_gate[item] = 0;
    await_item_done(item);
    expect_status(STATUS_READY | STATUS_FRAMING_ERROR, "STATUS after a beat without iq_first after a complete tile");
    write_register(STATUS_ADDRESS, 32'd0);
    expect_register(STATUS_ADDRESS, STATUS_FRAMING_ERROR, "FRAMING_ERROR after writing 0", STATUS_FRAMING_ERROR);
    clear_framing_error();
  endtask

  // ==========================================================================
  // Run: abort
  // ==========================================================================

  task automatic abort_now();
    step($sformatf("abort in item %0d at beat %0d", play_item, play_offset));
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_ABORT);
    hclk_cycles(CONFIGURATION_HCLK + 8);
  endtask

  // Applies ENABLE = 0, with ABORT if asked, and waits for the input to stop.
  task automatic pause_input(input logic [31:0] control);
    apply_configuration(applied_ensemble, applied_f_demod, applied_power_floor, applied_power_ceiling, -1,
                        control);
    while (!(offering && iq_ready === 1'b0)) @(posedge clk);
    clk_cycles(4);
  endtask

  // An abort that travels with ENABLE = 0 lands in the core with it, one
  // clk edge before iq_ready falls, so the beat taken at that edge is no
  // longer part of the tile and its gate must not leave. A plain pause
  // first finds the cycle at which a bundle lands. The handshake repeats
  // every 20 clk cycles, so the stream is then lined up to have a gate's
  // last beat taken in the landing cycle, where an abort acting one beat
  // late would release LANES more pixels.
  task automatic abort_with_pause(input int item);
    longint landing;
    int     last_beat;
    int     taken;
    int     closed;

    await_beat(item, 7 * BEATS_PER_PULSE + 300);
    pause_input(CTRL_APPLY);
    landing = last_accept_cycle;
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
    align_cycle = landing;

    await_beat(item, 7 * BEATS_PER_PULSE + 900);
    step($sformatf("abort with ENABLE = 0 in item %0d at beat %0d", play_item, play_offset));
    pause_input(CTRL_APPLY | CTRL_ABORT);
    align_cycle = -1;

    // beats taken before the landing cycle count, the one taken in it not
    last_beat = play_offset - 1;
    taken = (last_accept_cycle == last_ready_cycle) ? last_beat : play_offset;
    closed = LANES * ((taken - 7 * BEATS_PER_PULSE) / 4);
    clk_cycles(300);
    if (sb_item != item || sb_index != closed)
      fail($sformatf("%0d pixels left after an abort with ENABLE = 0 at beat %0d, expected %0d", sb_index,
                     last_beat, closed));
    if (taken != last_beat || last_beat % 4 != 3)
      $display("note: the beat in the abort's landing cycle did not close a gate (beat %0d, landing %0d, now %0d)",
               last_beat, landing, last_accept_cycle);
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
  endtask

  task automatic run_abort();
    int first;
    int items [4];

    load_case("workload", first);
    items[0] = queue_item(first + 0, MODE_NONE);
    items[1] = queue_item(first + 1, MODE_CUT);
    items[2] = queue_item(first + 2);
    items[3] = queue_item(first + 3);
    ready_mode = READY_RANDOM;
    ready_percent = 95;

    // mid-tile, then beats of the dropped tile that must be discarded
    apply_segment(item_segment[items[0]], items[0]);
    await_first_beat(items[0]);
    apply_segment(item_segment[items[1]], items[1]);
    await_beat(items[0], 3 * BEATS_PER_PULSE + 123);
    abort_now();
    expect_status(STATUS_READY, "STATUS after an abort mid-tile");
    await_beat(items[0], play_offset + 500);
    skip_after = 1'b1;

    // during the final pulse, with ENABLE = 0 in the same write
    await_first_beat(items[1]);
    apply_segment(item_segment[items[2]], items[2]);
    ready_mode = READY_HIGH;
    abort_with_pause(items[1]);
    ready_mode = READY_RANDOM;
    expect_status(STATUS_READY, "STATUS after an abort in the final pulse");
    skip_after = 1'b1;

    // between tiles: the finished tile's last pixels must all leave
    await_first_beat(items[2]);
    item_gate[items[3]] = NEVER;
    await_item_done(items[2]);
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_ABORT);
    hclk_cycles(CONFIGURATION_HCLK + 4);
    apply_segment(item_segment[items[3]], items[3]);

    finish_traffic();
    await_register(TILE_COUNT_ADDRESS, 2, "TILE_COUNT after two aborted and two complete tiles");
    expect_status(STATUS_READY, "STATUS at the end");
    if (item_pixels[items[1]] == 0) fail("the final-pulse abort left no pixel of the cut tile");
  endtask

  // ==========================================================================
  // Run: ensemble
  // ==========================================================================

  // ENSEMBLE 9 is applied well inside a core reset of 380 cycles, and from
  // the release the source offers nine pulses made of workload tile 0 (pulses
  // 0, 1, 1, 2 to 7), with iq_last on beat 9 x 4096 - 1. The model gives no
  // pixels for this tile, so only its framing is checked: no pixel before the
  // ninth pulse, every pixel of the tile with FIRST and LAST in place, no
  // framing error and one more complete tile.
  task automatic ensemble_in_core_reset();
    int          workload;
    int          tile;
    int          item;
    int          pulses [3];
    int          pixels;
    longint      final_pulse_cycle;
    realtime     apply_time;
    logic [47:0] word;

    load_case("workload", workload);
    tile = workload;
    apply_segment(tile);
    hclk_cycles(CONFIGURATION_HCLK + 8);
    item = queue_item(tile, MODE_NONE, 0, 1000);
    item_gate[item] = 0;
    await_item_done(item);

    pulses[0] = queue_item(tile, MODE_CAPTURE, 0, BEATS_PER_PULSE);
    pulses[1] = queue_item(tile, MODE_CAPTURE, BEATS_PER_PULSE, 2 * BEATS_PER_PULSE);
    pulses[2] = queue_item(tile, MODE_CAPTURE, BEATS_PER_PULSE);
    sb_item = item_count;
    capture_count = 0;
    capture_on = 1'b1;
    apply_in_core_reset(380, 100.0, ENSEMBLE_ADDRESS, 9, CTRL_ENABLE | CTRL_APPLY, apply_time);
    for (int i = 0; i < 3; i++) item_gate[pulses[i]] = 0;
    await_beat(pulses[2], item_end[pulses[2]] - BEATS_PER_PULSE);
    final_pulse_cycle = cycle;
    await_item_done(pulses[2]);
    clk_cycles(600);
    capture_on = 1'b0;

    pixels = seg_pixel_count[tile];
    if (capture_count > 0 && capture_cycle[0] < final_pulse_cycle)
      fail($sformatf("ENSEMBLE 9 applied during a core reset: pixel 0 left at cycle %0d, before the ninth pulse began at %0d",
                     capture_cycle[0], final_pulse_cycle));
    if (capture_count != pixels)
      fail($sformatf("ENSEMBLE 9 applied during a core reset: %0d pixels, expected %0d", capture_count, pixels));
    for (int i = 0; i < pixels; i++) begin
      word = capture_word[i];
      if (word[40] !== (i == 0) || word[41] !== (i == pixels - 1))
        fail($sformatf("ENSEMBLE 9 tile pixel %0d: %s has FIRST or LAST out of place", i, hex48(word)));
    end
    expect_register(STATUS_ADDRESS, 32'd0, "FRAMING_ERROR after the ENSEMBLE 9 tile", STATUS_FRAMING_ERROR);
    await_register(TILE_COUNT_ADDRESS, 1, "TILE_COUNT after the ENSEMBLE 9 tile");
  endtask

  task automatic run_ensemble();
    int first;

    // ENSEMBLE range and access size
    write_register(ENSEMBLE_ADDRESS, 8);
    expect_register(ENSEMBLE_ADDRESS, 8, "ENSEMBLE after writing 8");
    write_register(ENSEMBLE_ADDRESS, 64);
    expect_register(ENSEMBLE_ADDRESS, 64, "ENSEMBLE after writing 64");
    write_register(ENSEMBLE_ADDRESS, 0, 1'b1);
    expect_register(ENSEMBLE_ADDRESS, 64, "ENSEMBLE after writing 0");
    write_register(ENSEMBLE_ADDRESS, 7, 1'b1);
    expect_register(ENSEMBLE_ADDRESS, 64, "ENSEMBLE after writing 7");
    write_register(ENSEMBLE_ADDRESS, 65, 1'b1);
    expect_register(ENSEMBLE_ADDRESS, 64, "ENSEMBLE after writing 65");
    write_register(ENSEMBLE_ADDRESS, 127, 1'b1);
    expect_register(ENSEMBLE_ADDRESS, 64, "ENSEMBLE after writing 127");
    write_register(ENSEMBLE_ADDRESS, 16, 1'b1, 3'd1);
    expect_register(ENSEMBLE_ADDRESS, 64, "ENSEMBLE after a halfword write");
    write_register(ENSEMBLE_ADDRESS, 9);
    expect_register(ENSEMBLE_ADDRESS, 9, "ENSEMBLE after writing 9");
    write_register(F_DEMOD_ADDRESS, 32'h1234, 1'b1, 3'd0);
    expect_register(F_DEMOD_ADDRESS, DEFAULT_F_DEMOD, "F_DEMOD after a byte write");
    begin
      logic [31:0] value;
      read_register(ID_ADDRESS, value, 1'b1, 3'd1);
    end

    load_case("ensemble64", first);
    void'(queue_item(first));
    fork
      configure_in_order();
    join_none
    finish_traffic();
    expect_register(TILE_COUNT_ADDRESS, 1, "TILE_COUNT after the E = 64 tile");

    ensemble_in_core_reset();
  endtask

  // ==========================================================================
  // Run: zero and weak
  // ==========================================================================

  task automatic run_zero_weak();
    int zero;
    int weak_tile;
    int boundary;

    load_case("zero", zero);
    load_case("weak17", weak_tile);
    load_case("boundary", boundary);
    void'(queue_item(zero));
    void'(queue_item(weak_tile));
    void'(queue_item(boundary));
    gap_percent = 3;
    fork
      configure_in_order();
    join_none
    finish_traffic();
    expect_register(TILE_COUNT_ADDRESS, 3, "TILE_COUNT after three tiles");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic run_registers();
    int          first;
    int          a;
    int          b;
    int          c;
    logic [31:0] value;
    longint      start;
    realtime     apply_time;

    load_case("workload", first);

    // reset values
    check_register_defaults("reset value");
    expect_register(STATUS_ADDRESS, 32'd0, "STATUS reset value", 32'hFFFF_FFFE);
    expect_register(TILE_COUNT_ADDRESS, 32'd0, "TILE_COUNT reset value");
    expect_status(STATUS_READY, "READY once the default set reached the core");

    // unmapped addresses read zero and ignore writes
    for (int address = 8'h20; address < 9'h100; address += 8'h14) begin
      write_register(8'(address & 8'hFC), 32'hFFFF_FFFF);
      expect_register(8'(address & 8'hFC), 32'd0, "unmapped address");
    end
    check_register_defaults("after writes to unmapped addresses");

    // read-only registers ignore writes
    write_register(ID_ADDRESS, 32'h1234_5678);
    write_register(TILE_COUNT_ADDRESS, 32'hFFFF);
    write_register(STATUS_ADDRESS, STATUS_READY | STATUS_TILE_ACTIVE);
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_register(TILE_COUNT_ADDRESS, 32'd0, "TILE_COUNT after a write");
    expect_register(STATUS_ADDRESS, STATUS_READY, "STATUS after a write");

    // a read in the cycle after a write returns the new value
    bus_lock();
    a = push(1'b1, F_DEMOD_ADDRESS, 32'hFFFF_FFFF);
    void'(push(1'b0, F_DEMOD_ADDRESS, 32'd0));
    void'(push(1'b1, POWER_FLOOR_ADDRESS, 32'hFFFF_FFFF));
    void'(push(1'b0, POWER_FLOOR_ADDRESS, 32'd0));
    void'(push(1'b1, POWER_CEILING_ADDRESS, 32'hA5A5_A5A5));
    void'(push(1'b0, POWER_CEILING_ADDRESS, 32'd0));
    void'(push(1'b1, ENSEMBLE_ADDRESS, 32'd33));
    void'(push(1'b0, ENSEMBLE_ADDRESS, 32'd0));
    void'(push(1'b1, CTRL_ADDRESS, CTRL_ENABLE | CTRL_ABORT));
    void'(push(1'b0, CTRL_ADDRESS, 32'd0));
    void'(push(1'b0, ID_ADDRESS, 32'd0));
    wait_done(pushed - 1);
    bus_unlock();
    for (int i = a; i < pushed; i++) check_response(i, 1'b0, "back-to-back transfer");
    expect_read(a + 1, 32'h0001_FFFF, "F_DEMOD in the cycle after a write");
    expect_read(a + 3, 32'h00FF_FFFF, "POWER_FLOOR in the cycle after a write");
    expect_read(a + 5, 32'h00A5_A5A5, "POWER_CEILING in the cycle after a write");
    expect_read(a + 7, 32'd33, "ENSEMBLE in the cycle after a write");
    expect_read(a + 9, CTRL_ENABLE, "CTRL in the cycle after a write");
    expect_read(a + 10, ID_VALUE, "ID after back-to-back writes");

    // transfers that are not selected or not NONSEQ change nothing
    bus_lock();
    a = push(1'b1, POWER_FLOOR_ADDRESS, 32'h55, 3'd2, 2'b10, 1'b0);
    void'(push(1'b1, POWER_FLOOR_ADDRESS, 32'h66, 3'd2, 2'b00, 1'b1));
    b = push(1'b0, POWER_FLOOR_ADDRESS, 32'd0);
    wait_done(b);
    bus_unlock();
    expect_read(b, 32'h00FF_FFFF, "POWER_FLOOR after writes without HSEL or with HTRANS IDLE");

    // ENABLE applied as 0 holds the stream, as 1 lets it go
    apply_configuration(seg_ensemble[first], seg_f_demod[first], seg_power_floor[first], seg_power_ceiling[first],
                        -1, CTRL_APPLY);
    hclk_cycles(CONFIGURATION_HCLK);
    a = queue_item(first, MODE_NONE, 0, 600);
    item_gate[a] = 0;
    start = cycle;
    while (cycle < start + 400) begin
      @(posedge clk);
      if (iq_ready !== 1'b0) fail("iq_ready high with ENABLE applied as 0");
    end
    if (item_first_cycle[a] >= 0) fail("a beat was taken with ENABLE applied as 0");
    expect_status(STATUS_READY, "STATUS with ENABLE 0");
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
    await_beat(a, 300);
    expect_status(STATUS_READY | STATUS_TILE_ACTIVE, "TILE_ACTIVE while a tile is received");
    await_item_done(a);

    // early iq_last: framing error, tile dropped, sticky until cleared
    b = queue_item(first, MODE_NONE, seg_beat_count[first] - 1, seg_beat_count[first]);
    item_gate[b] = 0;
    await_item_done(b);
    expect_status(STATUS_READY | STATUS_FRAMING_ERROR, "STATUS after an early iq_last");
    hclk_cycles(50);
    expect_register(STATUS_ADDRESS, STATUS_READY | STATUS_FRAMING_ERROR, "FRAMING_ERROR is sticky");
    write_register(STATUS_ADDRESS, 32'd0);
    expect_register(STATUS_ADDRESS, STATUS_READY | STATUS_FRAMING_ERROR, "FRAMING_ERROR after writing 0");
    write_register(STATUS_ADDRESS, STATUS_FRAMING_ERROR);
    expect_register(STATUS_ADDRESS, STATUS_READY, "FRAMING_ERROR after writing 1");
    expect_register(TILE_COUNT_ADDRESS, 32'd0, "TILE_COUNT after a dropped tile");

    // beats without iq_first after an error are dropped silently
    c = queue_item(first, MODE_NONE, 5000, 5400);
    item_gate[c] = 0;
    await_item_done(c);
    hclk_cycles(60);
    expect_status(STATUS_READY, "STATUS after beats dropped while waiting for iq_first");
    finish_traffic();

    // ENABLE applied as 0 during a long core reset
    a = queue_item(first, MODE_NONE, 0, 1000);
    item_gate[a] = 0;
    await_item_done(a);
    b = queue_item(first, MODE_NONE, 0, 600);
    apply_in_core_reset(381, 94.0, CTRL_ADDRESS, CTRL_APPLY, CTRL_APPLY, apply_time);
    item_gate[b] = 0;
    start = cycle;
    while (cycle < start + 400) begin
      @(posedge clk);
      if (iq_ready !== 1'b0)
        fail($sformatf("iq_ready high %0d cycles after rst_n rose, with ENABLE applied as 0 during the reset",
                       cycle - start));
    end
    if (item_first_cycle[b] >= 0) fail("a beat was taken after a core reset with ENABLE applied as 0 during it");
    expect_status(STATUS_READY, "STATUS after a core reset with ENABLE applied as 0");
    write_register(CTRL_ADDRESS, CTRL_ENABLE | CTRL_APPLY);
    await_item_done(b);
    finish_traffic();
  endtask

  // ==========================================================================
  // Run: reject
  // ==========================================================================

  // The base revision ignores iq_reject and must give the base pixels, the
  // pulse-reject revision its own. Random gaps in iq_valid put random
  // iq_reject, iq_first and iq_last values between the beats of a pulse.
  task automatic run_reject();
    int    first;
    int    long_tile;
    string pixels_file;

    pixels_file = REVISION == 0 ? ".pixels.hex" : ".reject.pixels.hex";
    load_case("reject_ensemble8", first, pixels_file);
    load_case("reject_ensemble64", long_tile, pixels_file);
    for (int s = first; s < segment_total; s++) void'(queue_item(s));
    gap_percent = 3;
    fork
      configure_in_order();
    join_none
    finish_traffic();
    expect_register(TILE_COUNT_ADDRESS, segment_total - first, "TILE_COUNT after the reject cases");
    expect_status(STATUS_READY, "STATUS after the reject cases");
    expect_register(ID_ADDRESS, ID_VALUE, "ID after the reject cases");
  endtask

  // ==========================================================================
  // Start, reset and dispatch
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_directory));
    void'($urandom(seed));

    rst_n     = 1'b0;
    hresetn   = 1'b0;
    px_ready  = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 16'd0;
    hsel      = 1'b0;
    htrans    = 2'b00;
    haddr     = 8'd0;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hwdata    = 32'd0;
    iq_valid  = 1'b0;
    iq_data   = '0;
    iq_first  = 1'b0;
    iq_last   = 1'b0;
    iq_reject = 1'b0;
    clear_vectors();

    // hclk runs at a fractional phase to clk
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(0.37);
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
    join_none

    // power-up: both resets, with random stimulus while they are low
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    repeat (8) @(posedge clk);
    monitors_on = 1'b1;
    repeat (12) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    while (hresetn !== 1'b1) @(posedge hclk);
    ready_mode = READY_HIGH;
    hclk_cycles(4);

    case (test_name)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "config":       run_config();
      "framing":      run_framing();
      "abort":        run_abort();
      "ensemble":     run_ensemble();
      "zero_weak":    run_zero_weak();
      "registers":    run_registers();
      "reject":       run_reject();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("run %s: %0d beats taken, %0d pixels checked, %0d core resets", test_name, accepted_beats,
             pixels_taken, core_resets);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
