// ============================================================================
// top_bridge.v
// Core side of the APB bridge and control ports
// ============================================================================

module top_bridge (
  input  wire         clk_core,
  input  wire         clk,
  input  wire         rst_n,
  input  wire         bridge_request,
  input  wire         bridge_write,
  input  wire [13:0]  bridge_address,
  input  wire [31:0]  bridge_data,
  output reg          bridge_ack,
  output reg  [31:0]  bridge_rdata,
  output reg          core_idle,
  output reg  [3:0]   cfg_req,
  output wire         cfg_we,
  output wire [11:0]  cfg_addr,
  output wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_ack,
  input  wire [127:0] cfg_rdata,
  input  wire [8:0]   fifo_level,
  input  wire [3:0]   fit_enable,
  input  wire [31:0]  reported,
  input  wire [31:0]  frame_count,
  input  wire [127:0] merged,
  output reg          preset_write,
  output reg          load_write,
  output wire [31:0]  write_data,
  output reg  [3:0]   merged_clear,
  output wire         need
);

  localparam [12:0] WORD_STATUS   = 13'h003;
  localparam [12:0] WORD_PRESET   = 13'h004;
  localparam [12:0] WORD_INTERNAL = 13'h006;
  localparam [12:0] WORD_LOAD     = 13'h005;
  localparam [12:0] WORD_MERGED0  = 13'h008;
  localparam [12:0] WORD_MERGED1  = 13'h009;
  localparam [12:0] WORD_MERGED2  = 13'h00A;
  localparam [12:0] WORD_MERGED3  = 13'h00B;

  localparam [1:0] STATE_IDLE      = 2'd0;
  localparam [1:0] STATE_DECODE    = 2'd1;
  localparam [1:0] STATE_PARTITION = 2'd2;
  localparam [1:0] STATE_ACK       = 2'd3;

  wire        request;
  reg         seen_low;
  reg  [1:0]  state;
  reg         command_write;
  reg  [13:0] command_address;
  reg  [31:0] command_data;
  wire [12:0] word;
  wire [1:0]  partition;
  reg  [31:0] register_rdata;
  reg  [31:0] partition_rdata;
  reg         partition_ack;

  // Reset value high, so that only a request seen low after reset counts.
  // An access that was already performed before a core reset is then
  // never performed again. The synchroniser runs on the free clock, because
  // a request is what opens the core gate.
  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk      (clk_core),
    .rst_n    (rst_n),
    .async_in (bridge_request),
    .sync_out (request)
  );

  // ==========================================================================
  // Command
  // ==========================================================================

  // The APB side holds the command stable while the request is high
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_write   <= 1'b0;
      command_address <= 14'd0;
      command_data    <= 32'd0;
    end else if (state == STATE_IDLE && request && seen_low) begin
      command_write   <= bridge_write;
      command_address <= bridge_address;
      command_data    <= bridge_data;
    end
  end

  assign word       = command_address[12:0];
  assign partition  = command_address[12:11];
  assign cfg_we     = command_write;
  assign cfg_addr   = {1'b0, command_address[10:0]};
  assign cfg_wdata  = command_data;
  assign write_data = command_data;

  always @(*) begin
    case (word)
      WORD_STATUS:   register_rdata = {12'd0, fit_enable, 7'd0, fifo_level};
      WORD_PRESET:   register_rdata = reported;
      WORD_INTERNAL: register_rdata = frame_count;
      WORD_MERGED0:  register_rdata = merged[31:0];
      WORD_MERGED1:  register_rdata = merged[63:32];
      WORD_MERGED2:  register_rdata = merged[95:64];
      WORD_MERGED3:  register_rdata = merged[127:96];
      default:       register_rdata = 32'd0;
    endcase
  end

  always @(*) begin
    case (partition)
      2'd0:    partition_rdata = cfg_rdata[31:0];
      2'd1:    partition_rdata = cfg_rdata[63:32];
      2'd2:    partition_rdata = cfg_rdata[95:64];
      default: partition_rdata = cfg_rdata[127:96];
    endcase
  end

  always @(*) begin
    case (partition)
      2'd0:    partition_ack = cfg_ack[0];
      2'd1:    partition_ack = cfg_ack[1];
      2'd2:    partition_ack = cfg_ack[2];
      default: partition_ack = cfg_ack[3];
    endcase
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  reg [1:0] state_next;
  reg       ack_next;
  reg       seen_low_next;

  always @(*) begin
    state_next    = state;
    ack_next      = bridge_ack;
    seen_low_next = seen_low | ~request;
    case (state)
      STATE_IDLE: begin
        if (request && seen_low) begin
          state_next = STATE_DECODE;
        end
      end
      STATE_DECODE: begin
        if (command_address[13]) begin
          state_next = STATE_PARTITION;
        end else begin
          state_next = STATE_ACK;
          ack_next   = 1'b1;
        end
      end
      STATE_PARTITION: begin
        if (cfg_req != 4'd0 && partition_ack) begin
          state_next = STATE_ACK;
          ack_next   = 1'b1;
        end
      end
      default: begin
        if (!request) begin
          state_next = STATE_IDLE;
          ack_next   = 1'b0;
        end
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= STATE_IDLE;
      bridge_ack <= 1'b0;
      seen_low   <= 1'b0;
      core_idle  <= 1'b0;
    end else begin
      state      <= state_next;
      bridge_ack <= ack_next;
      seen_low   <= seen_low_next;
      core_idle  <= (state_next == STATE_IDLE) & ~ack_next & seen_low_next;
    end
  end

  // Control port request, raised only once the partition's acknowledge
  // of the previous access is low
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= 4'd0;
    end else if (state == STATE_PARTITION) begin
      if (cfg_req == 4'd0 && !partition_ack) begin
        cfg_req <= 4'd1 << partition;
      end else if (cfg_req != 4'd0 && partition_ack) begin
        cfg_req <= 4'd0;
      end
    end
  end

  // Core-side writes, one-cycle strobes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_write <= 1'b0;
      load_write   <= 1'b0;
      merged_clear <= 4'd0;
    end else begin
      preset_write <= 1'b0;
      load_write   <= 1'b0;
      merged_clear <= 4'd0;
      if (state == STATE_DECODE && !command_address[13] && command_write) begin
        preset_write    <= word == WORD_PRESET;
        load_write      <= word == WORD_LOAD;
        merged_clear[0] <= word == WORD_MERGED0;
        merged_clear[1] <= word == WORD_MERGED1;
        merged_clear[2] <= word == WORD_MERGED2;
        merged_clear[3] <= word == WORD_MERGED3;
      end
    end
  end

  // Core gate request: a request, an access in progress, the state after
  // reset, and the one-cycle strobes until a later edge clears them
  assign need = request | (state != STATE_IDLE) | bridge_ack | ~seen_low | ~core_idle |
                preset_write | load_write | (merged_clear != 4'd0);

  // Read data has no reset, so that it stays valid for an acknowledge
  // that the APB side still sees after a core reset
  always @(posedge clk) begin
    if (state == STATE_DECODE && !command_address[13]) begin
      bridge_rdata <= register_rdata;
    end else if (state == STATE_PARTITION && cfg_req != 4'd0 && partition_ack) begin
      bridge_rdata <= partition_rdata;
    end
  end

endmodule
