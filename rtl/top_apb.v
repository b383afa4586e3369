// ============================================================================
// top_apb.v
// APB3 slave and APB side of the bridge
// ============================================================================

`include "psd_build.vh"

module top_apb #(
  parameter MAC_LANES = `PSD_MAC_LANES
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_core_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [15:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,
  output reg         bridge_request,
  output reg         bridge_write,
  output reg  [13:0] bridge_address,
  output reg  [31:0] bridge_data,
  input  wire        bridge_ack,
  input  wire [31:0] bridge_rdata,
  input  wire        core_idle
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam [3:0]  LANES          = MAC_LANES;
  localparam [31:0] IDENTIFICATION = 32'h5053_4401;
  localparam [31:0] BUILD          = {16'd0, 8'd16, 4'd4, LANES};

  localparam [12:0] WORD_ID        = 13'h000;
  localparam [12:0] WORD_BUILD     = 13'h001;
  localparam [12:0] WORD_CONTROL   = 13'h002;
  localparam [12:0] WORD_STATUS    = 13'h003;
  localparam [12:0] WORD_PRESET    = 13'h004;
  localparam [12:0] WORD_LOAD      = 13'h005;
  localparam [12:0] WORD_INTERNAL  = 13'h006;
  localparam [12:0] WORD_MERGED0   = 13'h008;
  localparam [12:0] WORD_MERGED3   = 13'h00B;

  localparam [1:0] STATE_IDLE      = 2'd0;
  localparam [1:0] STATE_WAIT_IDLE = 2'd1;
  localparam [1:0] STATE_WAIT_ACK  = 2'd2;

  wire [12:0] word;
  wire        core_target;
  wire        access;
  reg  [31:0] local_rdata;
  reg         control;

  assign word        = apb_paddr[14:2];
  assign access      = apb_psel & apb_penable & ~apb_pready;
  assign core_target = apb_paddr[15]
                     | (word == WORD_STATUS)
                     | (word == WORD_PRESET)
                     | (word == WORD_LOAD)
                     | (word == WORD_INTERNAL)
                     | ((word >= WORD_MERGED0) & (word <= WORD_MERGED3));

  always @(*) begin
    case (word)
      WORD_ID:      local_rdata = IDENTIFICATION;
      WORD_BUILD:   local_rdata = BUILD;
      WORD_CONTROL: local_rdata = {31'd0, control};
      default:      local_rdata = 32'd0;
    endcase
  end

  // ==========================================================================
  // Core side status
  // ==========================================================================

  wire core_live;
  wire ack_seen;
  wire idle_seen;

  // Taken from the raw reset, so that a waiting access ends within three
  // clk_apb cycles of the assertion. The reset value lets the first access
  // after rst_apb_n proceed, to wait for core_idle.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_core_live (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (rst_core_n),
    .sync_out (core_live)
  );

  sync_bit u_sync_ack (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (bridge_ack),
    .sync_out (ack_seen)
  );

  sync_bit u_sync_idle (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_idle),
    .sync_out (idle_seen)
  );

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  reg  [1:0] state;
  reg        ready;
  reg        error;
  wire       waiting;
  wire       refused;

  assign waiting = state != STATE_IDLE;
  assign refused = waiting & ~core_live;

  // A waiting access is ended straight from the synchroniser, one cycle
  // sooner than through the registers
  assign apb_pready  = ready | refused;
  assign apb_pslverr = error | refused;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      ready          <= 1'b0;
      error          <= 1'b0;
      control        <= 1'b0;
      bridge_request <= 1'b0;
    end else begin
      ready <= 1'b0;
      error <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (access) begin
            if (!core_target) begin
              ready <= 1'b1;
              if (apb_pwrite && word == WORD_CONTROL) begin
                control <= apb_pwdata[0];
              end
            end else if (!core_live) begin
              ready <= 1'b1;
              error <= 1'b1;
            end else begin
              state <= STATE_WAIT_IDLE;
            end
          end
        end
        STATE_WAIT_IDLE: begin
          if (!core_live) begin
            state <= STATE_IDLE;
          end else if (idle_seen && !ack_seen) begin
            bridge_request <= 1'b1;
            state          <= STATE_WAIT_ACK;
          end
        end
        default: begin
          if (!core_live) begin
            bridge_request <= 1'b0;
            state          <= STATE_IDLE;
          end else if (ack_seen) begin
            bridge_request <= 1'b0;
            ready          <= 1'b1;
            state          <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Command held from before the request rises until after it falls
  always @(posedge clk) begin
    if (state == STATE_IDLE && access && core_target) begin
      bridge_write   <= apb_pwrite;
      bridge_address <= apb_paddr[15:2];
      bridge_data    <= apb_pwdata;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_prdata <= 32'd0;
    end else if (state == STATE_IDLE && access && !core_target) begin
      apb_prdata <= local_rdata;
    end else if (state == STATE_WAIT_ACK && core_live && ack_seen) begin
      apb_prdata <= bridge_rdata;
    end
  end

endmodule
