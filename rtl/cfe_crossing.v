// ============================================================================
// cfe_crossing.v   Configuration and status handshakes
// ============================================================================

module cfe_crossing (
  input             hclk,
  input             hresetn,
  input             clk,
  input             reset,
  input             test_enable,
  input             fabric_enable,
  input      [6:0]  fabric_ensemble,
  input      [16:0] fabric_f_demod,
  input      [23:0] fabric_power_floor,
  input      [23:0] fabric_power_ceiling,
  input      [1:0]  fabric_abort_count,
  output            fabric_ready,
  output            fabric_tile_active,
  output reg        fabric_framing_error,
  output reg [15:0] fabric_tile_count,
  output reg        core_configured,
  output reg        core_enable,
  output reg [6:0]  core_ensemble,
  output reg [16:0] core_f_demod,
  output reg [23:0] core_power_floor,
  output reg [23:0] core_power_ceiling,
  output reg        core_abort,
  input             core_tile_active,
  input             core_framing_error,
  input             core_tile_done
);

  wire fabric_reset = ~hresetn;

  // ==========================================================================
  // Configuration, fabric side
  // ==========================================================================

  reg        config_request;
  reg        config_acknowledge;
  wire       config_acknowledge_fabric;
  reg        config_fresh;
  reg  [1:0] abort_seen;
  reg        abort_pending;
  reg  [1:0] abort_total;

  // Both acknowledge synchronizers reset to 1, so a sender that leaves reset
  // waits for the receiver's own acknowledge to be low before it loads.
  cfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_config_acknowledge_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (config_acknowledge),
    .q     (config_acknowledge_fabric)
  );

  // Aborts are merged into one count step per bundle, so the 2-bit count
  // can never wrap back to the value the core holds.
  wire       config_load = hresetn & ~config_request & ~config_acknowledge_fabric;
  wire       abort_event = abort_pending | (fabric_abort_count != abort_seen);
  wire [1:0] abort_total_next = abort_total + {1'b0, abort_event};

  always @(posedge hclk) begin
    if (fabric_reset) begin
      config_request <= 1'b0;
      config_fresh <= 1'b1;
      abort_seen <= 2'd0;
      abort_pending <= 1'b0;
      abort_total <= 2'd0;
    end else begin
      abort_seen <= fabric_abort_count;
      if (config_load) begin
        config_request <= 1'b1;
        config_fresh <= 1'b0;
        abort_pending <= 1'b0;
        abort_total <= abort_total_next;
      end else begin
        abort_pending <= abort_event;
        if (config_acknowledge_fabric) begin
          config_request <= 1'b0;
        end
      end
    end
  end

  // Holding register, loaded only as the request rises
  reg        hold_enable;
  reg [6:0]  hold_ensemble;
  reg [16:0] hold_f_demod;
  reg [23:0] hold_power_floor;
  reg [23:0] hold_power_ceiling;
  reg [1:0]  hold_abort_count;
  reg        hold_config_fresh;
  wire       config_hold_clock;

  cfe_clock_gate u_config_hold_gate (
    .clk         (hclk),
    .enable      (config_load),
    .test_enable (test_enable),
    .gated_clk   (config_hold_clock)
  );

  always @(posedge config_hold_clock) begin
    hold_enable <= fabric_enable;
    hold_ensemble <= fabric_ensemble;
    hold_f_demod <= fabric_f_demod;
    hold_power_floor <= fabric_power_floor;
    hold_power_ceiling <= fabric_power_ceiling;
    hold_abort_count <= abort_total_next;
    hold_config_fresh <= config_fresh;
  end

  // ==========================================================================
  // Configuration, core side
  // ==========================================================================

  wire config_request_core;

  cfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_config_request_sync (
    .clk   (clk),
    .reset (reset),
    .d     (config_request),
    .q     (config_request_core)
  );

  wire config_capture = ~reset & config_request_core & ~config_acknowledge;
  reg  config_captured;
  reg  abort_synced;

  always @(posedge clk) begin
    if (reset) begin
      config_acknowledge <= 1'b0;
      config_captured <= 1'b0;
      core_configured <= 1'b0;
      core_enable <= 1'b0;
    end else begin
      config_captured <= config_capture;
      if (config_capture) begin
        config_acknowledge <= 1'b1;
        // The first bundle after a core reset may have been loaded before the
        // release; it only sets the abort reference (abort_synced low).
        if (abort_synced) begin
          core_configured <= 1'b1;
          core_enable <= hold_enable;
        end
      end else if (!config_request_core) begin
        config_acknowledge <= 1'b0;
      end
    end
  end

  // Bundle capture
  reg  [1:0] captured_abort_count;
  reg        captured_config_fresh;
  wire       config_capture_clock;

  cfe_clock_gate u_config_capture_gate (
    .clk         (clk),
    .enable      (config_capture),
    .test_enable (test_enable),
    .gated_clk   (config_capture_clock)
  );

  always @(posedge config_capture_clock) begin
    core_ensemble <= hold_ensemble;
    core_f_demod <= hold_f_demod;
    core_power_floor <= hold_power_floor;
    core_power_ceiling <= hold_power_ceiling;
    captured_abort_count <= hold_abort_count;
    captured_config_fresh <= hold_config_fresh;
  end

  // Abort detection, one cycle after the capture. A core that has been
  // reset takes the first bundle it receives as the reference for the abort
  // count and uses its other fields from the second bundle on, which the
  // fabric side always loads after the core's release.
  reg  [1:0] abort_held;
  wire [1:0] abort_reference = captured_config_fresh ? 2'd0 : abort_held;

  always @(posedge clk) begin
    if (reset) begin
      abort_synced <= 1'b0;
      core_abort <= 1'b0;
    end else begin
      core_abort <= config_captured & abort_synced & (captured_abort_count != abort_reference);
      if (config_captured) begin
        abort_synced <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (config_captured) begin
      abort_held <= captured_abort_count;
    end
  end

  // ==========================================================================
  // Status, core side
  // ==========================================================================

  reg         status_request;
  reg         status_acknowledge;
  wire        status_acknowledge_core;
  reg         status_fresh;
  reg         error_pending;
  reg  [1:0]  error_total;
  reg  [15:0] tile_count;

  cfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_status_acknowledge_sync (
    .clk   (clk),
    .reset (reset),
    .d     (status_acknowledge),
    .q     (status_acknowledge_core)
  );

  wire        status_load = ~reset & ~status_request & ~status_acknowledge_core;
  wire        error_event = error_pending | core_framing_error;
  wire [1:0]  error_total_next = error_total + {1'b0, error_event};
  wire [15:0] tile_count_next = tile_count + {15'd0, core_tile_done};

  always @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
      status_fresh <= 1'b1;
      error_pending <= 1'b0;
      error_total <= 2'd0;
      tile_count <= 16'd0;
    end else begin
      tile_count <= tile_count_next;
      if (status_load) begin
        status_request <= 1'b1;
        status_fresh <= 1'b0;
        error_pending <= 1'b0;
        error_total <= error_total_next;
      end else begin
        error_pending <= error_event;
        if (status_acknowledge_core) begin
          status_request <= 1'b0;
        end
      end
    end
  end

  // Holding register, loaded only as the request rises
  reg         hold_ready;
  reg         hold_tile_active;
  reg  [1:0]  hold_error_count;
  reg  [15:0] hold_tile_count;
  reg         hold_status_fresh;
  wire        status_hold_clock;

  cfe_clock_gate u_status_hold_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (test_enable),
    .gated_clk   (status_hold_clock)
  );

  always @(posedge status_hold_clock) begin
    hold_ready <= core_configured;
    hold_tile_active <= core_tile_active;
    hold_error_count <= error_total_next;
    hold_tile_count <= tile_count_next;
    hold_status_fresh <= status_fresh;
  end

  // ==========================================================================
  // Status, fabric side
  // ==========================================================================

  wire status_request_fabric;

  cfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_status_request_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (status_request),
    .q     (status_request_fabric)
  );

  // Core reset level. READY and TILE_ACTIVE fall with it, because a core in
  // reset sends no bundle that could clear them, and the captured copies are
  // cleared while it is low.
  wire configured_fabric;

  cfe_sync #(
    .RESET_VALUE (1'b0)
  ) u_configured_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (core_configured),
    .q     (configured_fabric)
  );

  wire       status_capture = hresetn & status_request_fabric & ~status_acknowledge;
  reg        status_captured;
  reg        error_synced;
  reg        captured_ready;
  reg        captured_tile_active;
  reg  [1:0] captured_error_count;
  reg        captured_status_fresh;

  always @(posedge hclk) begin
    if (fabric_reset) begin
      status_acknowledge <= 1'b0;
      status_captured <= 1'b0;
      captured_ready <= 1'b0;
      captured_tile_active <= 1'b0;
      fabric_tile_count <= 16'd0;
    end else begin
      status_captured <= status_capture;
      if (status_capture) begin
        status_acknowledge <= 1'b1;
        // The first bundle after a fabric reset may have been loaded before
        // the release; it only sets the framing-error reference
        // (error_synced low).
        if (error_synced) begin
          captured_ready <= hold_ready;
          captured_tile_active <= hold_tile_active;
          fabric_tile_count <= hold_tile_count;
        end
      end else if (!status_request_fabric) begin
        status_acknowledge <= 1'b0;
      end
      // A copy taken before a core reset never shows after its release.
      if (!configured_fabric) begin
        captured_ready <= 1'b0;
        captured_tile_active <= 1'b0;
      end
    end
  end

  always @(posedge hclk) begin
    if (status_capture) begin
      captured_error_count <= hold_error_count;
      captured_status_fresh <= hold_status_fresh;
    end
  end

  // Framing error detection, one cycle after the capture. A fabric side
  // that has been reset takes the first bundle it receives as the reference
  // for the error count and uses its other fields from the second bundle on.
  reg  [1:0] error_held;
  wire [1:0] error_reference = captured_status_fresh ? 2'd0 : error_held;

  always @(posedge hclk) begin
    if (fabric_reset) begin
      error_synced <= 1'b0;
      fabric_framing_error <= 1'b0;
    end else begin
      fabric_framing_error <= status_captured & error_synced & (captured_error_count != error_reference);
      if (status_captured) begin
        error_synced <= 1'b1;
      end
    end
  end

  always @(posedge hclk) begin
    if (status_captured) begin
      error_held <= captured_error_count;
    end
  end

  assign fabric_ready = captured_ready & configured_fabric;
  assign fabric_tile_active = captured_tile_active & configured_fabric;

endmodule
