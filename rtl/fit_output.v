// ============================================================================
// fit_output.v
// Hit records, discriminant and credit-based record port
// ============================================================================

module fit_output (
  input  wire         clk_fit,
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire [1:0]   fit_index,
  input  wire [15:0]  min_amplitude,
  input  wire         res_valid,
  output wire         res_ready,
  input  wire [3:0]   res_channel,
  input  wire [31:0]  res_stamp,
  input  wire [255:0] res_amplitude,
  input  wire         res_limit,
  input  wire         res_saturated,
  input  wire [31:0]  horizon,
  input  wire         rec_credit,
  output reg          rec_valid,
  output reg  [63:0]  rec_data,
  output reg  [31:0]  rec_stamp,
  output reg  [31:0]  rec_horizon,
  output reg          win_retire,
  output reg          send_fit,
  output reg          output_busy
);

  localparam [2:0] STATE_IDLE   = 3'd0;
  localparam [2:0] STATE_SCAN   = 3'd1;
  localparam [2:0] STATE_SELECT = 3'd2;
  localparam [2:0] STATE_DIVIDE = 3'd3;
  localparam [2:0] STATE_READY  = 3'd4;

  // ==========================================================================
  // Port registers and copies
  // ==========================================================================

  reg  [1:0]  index_port;
  reg         credit_port;
  reg  [2:0]  returned;
  reg  [15:0] min_amplitude_fit;
  reg  [1:0]  index_fit;
  reg  [2:0]  returned_fit;

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      index_port  <= 2'd0;
      credit_port <= 1'b0;
      returned    <= 3'd0;
    end else begin
      index_port  <= fit_index;
      credit_port <= rec_credit;
      returned    <= returned + {2'd0, credit_port};
    end
  end

  // Every signal from clk_core is loaded into a plain clk_fit register in
  // every cycle before any logic uses it, so that the hold delay between the
  // two clock pins never lengthens a setup path.
  always @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      min_amplitude_fit <= 16'd0;
      index_fit         <= 2'd0;
      returned_fit      <= 3'd0;
    end else begin
      min_amplitude_fit <= min_amplitude;
      index_fit         <= index_port;
      returned_fit      <= returned;
    end
  end

  // ==========================================================================
  // Format stage
  // ==========================================================================

  reg  [2:0]   state;
  reg  [255:0] amplitude;
  reg  [3:0]   channel;
  reg  [31:0]  stamp;
  reg          limit;
  reg          saturated;
  reg  [7:0]   pending;
  reg  [2:0]   position;
  reg  [2:0]   iteration;
  reg  [16:0]  remainder;
  reg  [16:0]  divisor;
  reg  [7:0]   quotient;

  wire         accept;
  wire         take;
  wire [2:0]   first;
  wire [2:0]   pick;
  wire [15:0]  pick_fast;
  wire [15:0]  pick_slow;
  wire [16:0]  pick_sum;
  wire         qualify;
  wire [17:0]  shifted;
  wire         subtract;
  wire [7:0]   remaining;
  wire         last;

  assign res_ready = state == STATE_IDLE;
  assign accept    = res_valid & res_ready;

  // Column 2p is the fast and 2p+1 the slow amplitude of position p
  wire [127:0] fast_all;
  wire [127:0] slow_all;

  genvar column;
  generate
    for (column = 0; column < 8; column = column + 1) begin : g_column
      assign fast_all[16*column +: 16] = amplitude[32*column      +: 16];
      assign slow_all[16*column +: 16] = amplitude[32*column + 16 +: 16];
    end
  endgenerate

  // Lowest position still to send
  assign first = pending[0] ? 3'd0 :
                 pending[1] ? 3'd1 :
                 pending[2] ? 3'd2 :
                 pending[3] ? 3'd3 :
                 pending[4] ? 3'd4 :
                 pending[5] ? 3'd5 :
                 pending[6] ? 3'd6 :
                              3'd7;

  // One adder serves the scan and the divisor
  assign pick      = (state == STATE_SCAN) ? position : first;
  assign pick_fast = fast_all[16*pick +: 16];
  assign pick_slow = slow_all[16*pick +: 16];
  assign pick_sum  = {1'b0, pick_fast} + {1'b0, pick_slow};
  assign qualify   = (pick_sum >= {1'b0, min_amplitude_fit}) & (pick_sum != 17'd0);

  // Restoring division of 256 x fast by fast + slow. The remainder never
  // exceeds the divisor, so a zero slow amplitude gives 255 with no clip.
  assign shifted  = {remainder, 1'b0};
  assign subtract = shifted >= {1'b0, divisor};

  assign remaining = pending & ~(8'd1 << position);
  assign last      = remaining == 8'd0;

  always @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      state     <= STATE_IDLE;
      pending   <= 8'd0;
      position  <= 3'd0;
      iteration <= 3'd0;
      remainder <= 17'd0;
      divisor   <= 17'd0;
      quotient  <= 8'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state    <= STATE_SCAN;
            position <= 3'd0;
          end
        end

        STATE_SCAN: begin
          pending[position] <= qualify;
          position          <= position + 3'd1;
          if (position == 3'd7) begin
            state <= STATE_SELECT;
          end
        end

        STATE_SELECT: begin
          if (pending == 8'd0) begin
            state <= STATE_IDLE;
          end else begin
            state     <= STATE_DIVIDE;
            position  <= first;
            iteration <= 3'd0;
            remainder <= {1'b0, pick_fast};
            divisor   <= pick_sum;
          end
        end

        STATE_DIVIDE: begin
          remainder <= subtract ? shifted[16:0] - divisor : shifted[16:0];
          quotient  <= {quotient[6:0], subtract};
          iteration <= iteration + 3'd1;
          if (iteration == 3'd7) begin
            state <= STATE_READY;
          end
        end

        STATE_READY: begin
          if (take) begin
            pending <= remaining;
            state   <= last ? STATE_IDLE : STATE_SELECT;
          end
        end
      endcase
    end
  end

  // Result copy, so that the engine can start its next fit
  always @(posedge clk_fit) begin
    if (accept) begin
      amplitude <= res_amplitude;
      channel   <= res_channel;
      stamp     <= res_stamp;
      limit     <= res_limit;
      saturated <= res_saturated;
    end
  end

  // ==========================================================================
  // Record
  // ==========================================================================

  wire [15:0] fast;
  wire [15:0] slow;
  wire [62:0] fields;
  wire [63:0] record;

  assign fast   = fast_all[16*position +: 16];
  assign slow   = slow_all[16*position +: 16];
  assign fields = {saturated, limit, quotient, slow[15:4], fast[15:4], position, index_fit, channel, stamp[19:0]};
  assign record = {^fields, fields};

  // ==========================================================================
  // Send stage on clk_fit
  // ==========================================================================

  // Four credits after reset, one for each entry of the receiving FIFO.
  // Records sent are counted here and credits returned on clk_core, so none
  // is lost while clk_fit is stopped. The difference modulo 8 is the number
  // outstanding, and a late copy of the returned count only delays a send.
  reg  [2:0]  sent;
  reg  [63:0] record_fit;
  reg  [31:0] stamp_fit;
  reg         retire_fit;
  reg         busy_fit;
  wire [2:0]  outstanding;

  assign outstanding = sent - returned_fit;
  assign take        = (state == STATE_READY) & (outstanding != 3'd4);

  always @(posedge clk_fit or negedge rst_n) begin
    if (!rst_n) begin
      sent       <= 3'd0;
      send_fit   <= 1'b0;
      record_fit <= 64'd0;
      stamp_fit  <= 32'd0;
      retire_fit <= 1'b0;
      busy_fit   <= 1'b0;
    end else begin
      sent     <= sent + {2'd0, take};
      send_fit <= take;
      if (take) begin
        record_fit <= record;
        stamp_fit  <= stamp;
      end

      // A window leaves the horizon with its last record, or at once if none
      retire_fit <= (take & last) | ((state == STATE_SELECT) & (pending == 8'd0));
      busy_fit   <= state != STATE_IDLE;
    end
  end

  // ==========================================================================
  // Port stage on clk_core
  // ==========================================================================

  // Plain copies of the send stage, loaded in every cycle
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      rec_data    <= 64'd0;
      rec_stamp   <= 32'd0;
      win_retire  <= 1'b0;
      output_busy <= 1'b0;
    end else begin
      rec_valid   <= send_fit;
      rec_data    <= record_fit;
      rec_stamp   <= stamp_fit;
      win_retire  <= retire_fit;
      output_busy <= busy_fit;
    end
  end

  // The queue's horizon goes straight to the register beside its pins, in
  // the same stage as the record strobe. A copy one cycle late is never
  // ahead of a record still on its way, because the horizon never decreases.
  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      rec_horizon <= 32'hffff_fffb;
    end else begin
      rec_horizon <= horizon;
    end
  end

endmodule
