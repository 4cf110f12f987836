// ============================================================================
// cfe_registers.v   AHB-Lite register file
// ============================================================================

module cfe_registers #(
  parameter LANES = 1
) (
  input             hclk,
  input             hresetn,
  input             test_enable,
  input             hsel,
  input      [7:0]  haddr,
  // htrans[0] (SEQ against NONSEQ) changes nothing in a register slave
  /* verilator lint_off UNUSEDSIGNAL */
  input      [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input             hwrite,
  input      [2:0]  hsize,
  input      [31:0] hwdata,
  input             hready,
  output     [31:0] hrdata,
  output            hreadyout,
  output            hresp,
  output reg        applied_enable,
  output reg [6:0]  applied_ensemble,
  output reg [16:0] applied_f_demod,
  output reg [23:0] applied_power_floor,
  output reg [23:0] applied_power_ceiling,
  output reg [1:0]  abort_count,
  input             status_ready,
  input             status_tile_active,
  input             status_framing_error,
  input      [15:0] status_tile_count
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam ID            = 0;
  localparam CTRL          = 1;
  localparam ENSEMBLE      = 2;
  localparam F_DEMOD       = 3;
  localparam POWER_FLOOR   = 4;
  localparam POWER_CEILING = 5;
  localparam STATUS        = 6;
  localparam TILE_COUNT    = 7;

  localparam [7:0]  LANE_COUNT = LANES;
  localparam [31:0] ID_VALUE   = {16'hCFE1, 8'h00, LANE_COUNT};

  localparam [6:0]  ENSEMBLE_RESET      = 7'd8;
  localparam [16:0] F_DEMOD_RESET       = 17'h08000;
  localparam [23:0] POWER_FLOOR_RESET   = 24'h000000;
  localparam [23:0] POWER_CEILING_RESET = 24'hFFFFFF;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  wire       transfer = hsel & htrans[1] & hready;
  wire       word_access = (hsize == 3'd2) & (haddr[1:0] == 2'b00);
  wire       mapped = (haddr[7:5] == 3'b000);
  wire [7:0] register_decode = mapped ? (8'd1 << haddr[4:2]) : 8'd0;

  // ==========================================================================
  // Data phase and response
  // ==========================================================================

  // ready is low in the ENSEMBLE wait state (error low) and in the first
  // cycle of an ERROR response (error high).
  reg       ready;
  reg       error;
  reg [7:0] write_select;
  reg [7:0] read_select;

  // ENSEMBLE range check, on the whole written word
  wire ensemble_valid = (hwdata[31:7] == 25'd0) & (hwdata[6] ? (hwdata[5:0] == 6'd0) : (hwdata[5:3] != 3'd0));

  always @(posedge hclk) begin
    if (!hresetn) begin
      ready <= 1'b1;
      error <= 1'b0;
      write_select <= 8'd0;
      read_select <= 8'd0;
    end else if (!ready) begin
      write_select <= 8'd0;
      read_select <= 8'd0;
      if (error) begin
        ready <= 1'b1;
      end else if (ensemble_valid) begin
        ready <= 1'b1;
      end else begin
        error <= 1'b1;
      end
    end else begin
      write_select <= (transfer & word_access & hwrite) ? register_decode : 8'd0;
      read_select <= (transfer & word_access & ~hwrite) ? register_decode : 8'd0;
      if (transfer & ~word_access) begin
        ready <= 1'b0;
        error <= 1'b1;
      end else if (transfer & hwrite & register_decode[ENSEMBLE]) begin
        ready <= 1'b0;
        error <= 1'b0;
      end else begin
        ready <= 1'b1;
        error <= 1'b0;
      end
    end
  end

  assign hreadyout = ready;
  assign hresp = error;

  // ==========================================================================
  // Staged and applied configuration
  // ==========================================================================

  reg        staged_enable;
  reg [6:0]  staged_ensemble;
  reg [16:0] staged_f_demod;
  reg [23:0] staged_power_floor;
  reg [23:0] staged_power_ceiling;

  // Clock gate, open in reset and in the data phase of a write
  wire configuration_write = |write_select[POWER_CEILING:CTRL];
  wire configuration_clock;

  cfe_clock_gate u_configuration_gate (
    .clk         (hclk),
    .enable      (configuration_write | ~hresetn),
    .test_enable (test_enable),
    .gated_clk   (configuration_clock)
  );

  always @(posedge configuration_clock) begin
    if (!hresetn) begin
      staged_enable <= 1'b0;
      staged_ensemble <= ENSEMBLE_RESET;
      staged_f_demod <= F_DEMOD_RESET;
      staged_power_floor <= POWER_FLOOR_RESET;
      staged_power_ceiling <= POWER_CEILING_RESET;
      applied_enable <= 1'b0;
      applied_ensemble <= ENSEMBLE_RESET;
      applied_f_demod <= F_DEMOD_RESET;
      applied_power_floor <= POWER_FLOOR_RESET;
      applied_power_ceiling <= POWER_CEILING_RESET;
      abort_count <= 2'd0;
    end else begin
      // CTRL
      if (write_select[CTRL]) begin
        staged_enable <= hwdata[0];
        if (hwdata[1]) begin
          applied_enable <= hwdata[0];
          applied_ensemble <= staged_ensemble;
          applied_f_demod <= staged_f_demod;
          applied_power_floor <= staged_power_floor;
          applied_power_ceiling <= staged_power_ceiling;
        end
        if (hwdata[2]) begin
          abort_count <= abort_count + 2'd1;
        end
      end

      // Staged fields
      if (write_select[ENSEMBLE] & ensemble_valid) begin
        staged_ensemble <= hwdata[6:0];
      end
      if (write_select[F_DEMOD]) begin
        staged_f_demod <= hwdata[16:0];
      end
      if (write_select[POWER_FLOOR]) begin
        staged_power_floor <= hwdata[23:0];
      end
      if (write_select[POWER_CEILING]) begin
        staged_power_ceiling <= hwdata[23:0];
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // A new error in the cycle of a clearing write keeps the bit set
  reg framing_error;

  always @(posedge hclk) begin
    if (!hresetn) begin
      framing_error <= 1'b0;
    end else if (status_framing_error) begin
      framing_error <= 1'b1;
    end else if (write_select[STATUS] & hwdata[8]) begin
      framing_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign hrdata = ({32{read_select[ID]}}            & ID_VALUE)
                | ({32{read_select[CTRL]}}          & {31'd0, staged_enable})
                | ({32{read_select[ENSEMBLE]}}      & {25'd0, staged_ensemble})
                | ({32{read_select[F_DEMOD]}}       & {15'd0, staged_f_demod})
                | ({32{read_select[POWER_FLOOR]}}   & {8'd0, staged_power_floor})
                | ({32{read_select[POWER_CEILING]}} & {8'd0, staged_power_ceiling})
                | ({32{read_select[STATUS]}}        & {23'd0, framing_error, 6'd0, status_tile_active, status_ready})
                | ({32{read_select[TILE_COUNT]}}    & {16'd0, status_tile_count});

endmodule
