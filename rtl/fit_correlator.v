// ============================================================================
// fit_correlator.v
// Window load, scale and correlation into the factor memory
// ============================================================================

module fit_correlator (
  input  wire         clk,
  input  wire         rst_n,

  // Window transfer
  input  wire         win_ready,
  output reg          win_take,
  input  wire         win_beat_valid,
  input  wire   [1:0] win_beat_index,
  input  wire  [95:0] win_beat_data,

  // Template memory, read when the fit leaves the port free
  output wire         template_request,
  output wire   [7:0] template_addr,
  input  wire         template_grant,
  input  wire  [31:0] template_rdata,

  // Correlated windows to the fit
  output wire         window_ready,
  input  wire         window_release,
  output wire         b_set,

  // b into the factor memory, in cycles that the fit leaves free
  output reg          b_write,
  output wire   [5:0] b_write_addr,
  output wire  [63:0] b_write_data,
  output wire  [63:0] b_write_mask,
  input  wire         b_write_grant,
  output wire  [17:0] window_best,
  output wire   [3:0] window_best_column,
  output wire   [3:0] window_scale,
  output wire         window_saturated,
  output wire   [3:0] window_channel,
  output wire  [31:0] window_stamp,
  output wire         idle,
  output wire         occupied
);

  localparam STATE_IDLE   = 2'd0;
  localparam STATE_LOAD   = 2'd1;
  localparam STATE_SCAN   = 2'd2;
  localparam STATE_WORDS  = 2'd3;

  reg   [1:0] state;
  wire        stored;
  reg  [11:0] raw          [0:15];
  reg  [11:0] pedestal;
  reg   [3:0] channel;
  reg  [31:0] stamp;
  reg   [4:0] sample;
  reg  [12:0] magnitude;
  reg         saturated;
  reg   [3:0] scale;

  reg   [7:0] issued;
  reg   [7:0] received;
  reg         in_flight_one;
  reg         in_flight_two;
  reg  [31:0] word;
  reg   [6:0] word_index;
  reg         word_valid;
  reg         word_half;

  reg         fill;
  reg         fit_set;
  reg   [1:0] full;
  reg  [17:0] b_pending;
  reg   [3:0] b_column;
  reg         b_target;
  reg  [17:0] set_best        [0:1];
  reg   [3:0] set_best_column [0:1];
  reg   [3:0] set_scale       [0:1];
  reg         set_saturated   [0:1];
  reg   [3:0] set_channel     [0:1];
  reg  [31:0] set_stamp       [0:1];

  reg         [31:0] partial_sum;
  reg         [31:0] partial_carry;
  reg  signed [28:0] product;
  reg  signed [33:0] accumulator;
  reg   [3:0] multiply_column [0:1];
  reg   [1:0] multiply_first;
  reg   [1:0] multiply_last;
  reg   [1:0] multiply_valid;
  reg         store;
  reg   [3:0] store_column;

  integer index;

  // ==========================================================================
  // Load
  // ==========================================================================

  wire can_take = (state == STATE_IDLE) && win_ready && !full[fill] && !win_take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= STATE_IDLE;
      win_take <= 1'b0;
      sample   <= 5'd0;
    end else begin
      win_take <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (can_take) begin
            win_take <= 1'b1;
            state    <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (win_beat_valid && win_beat_index == 2'd2) begin
            state  <= STATE_SCAN;
            sample <= 5'd0;
          end
        end
        STATE_SCAN: begin
          sample <= sample + 5'd1;
          if (sample == 5'd17) begin
            state <= STATE_WORDS;
          end
        end
        STATE_WORDS: begin
          if (stored && b_column == 4'd15) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == STATE_LOAD && win_beat_valid) begin
      if (win_beat_index == 2'd2) begin
        channel  <= win_beat_data[3:0];
        stamp    <= win_beat_data[35:4];
        pedestal <= win_beat_data[47:36];
      end else begin
        for (index = 0; index < 8; index = index + 1) begin
          raw[{win_beat_index[0], 3'd0} + index] <= win_beat_data[12 * index +: 12];
        end
      end
    end
  end

  // ==========================================================================
  // Scale from the largest sample magnitude
  // ==========================================================================

  reg  [12:0] scan_sample;
  reg         scan_full;
  reg         scan_valid;

  wire [12:0] scan_size = scan_sample[12] ? (13'd0 - scan_sample) : scan_sample;

  function [3:0] scale_of;
    input [12:0] value;
    integer position;
    begin
      scale_of = 4'd12;
      for (position = 0; position < 12; position = position + 1) begin
        if (value[position]) begin
          scale_of = 4'd11 - position[3:0];
        end
      end
    end
  endfunction

  // Sample less pedestal, then its magnitude, a stage each
  always @(posedge clk) begin
    scan_sample <= {1'b0, raw[sample[3:0]]} - {1'b0, pedestal};
    scan_full   <= (raw[sample[3:0]] == 12'hFFF);
    scan_valid  <= (state == STATE_SCAN) && (sample < 5'd16);
  end

  always @(posedge clk) begin
    if (state == STATE_LOAD) begin
      magnitude <= 13'd0;
      saturated <= 1'b0;
    end else if (scan_valid) begin
      magnitude <= magnitude | scan_size;
      if (scan_full) begin
        saturated <= 1'b1;
      end
    end
    if (state == STATE_SCAN && sample == 5'd17) begin
      scale <= scale_of(magnitude);
    end
  end

  // ==========================================================================
  // Template reads, one word every two cycles
  // ==========================================================================

  assign template_request = (state == STATE_WORDS) && (issued != 8'd128) && !in_flight_one;
  assign template_addr    = {1'b0, issued[6:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued        <= 8'd0;
      in_flight_one <= 1'b0;
      in_flight_two <= 1'b0;
      word_valid    <= 1'b0;
      word_half     <= 1'b0;
      received      <= 8'd0;
    end else begin
      in_flight_one <= template_request && template_grant;
      in_flight_two <= in_flight_one;
      if (state == STATE_SCAN) begin
        issued   <= 8'd0;
        received <= 8'd0;
      end else if (template_request && template_grant) begin
        issued <= issued + 8'd1;
      end
      if (in_flight_two) begin
        word_valid <= 1'b1;
        word_half  <= 1'b0;
        received   <= received + 8'd1;
      end else if (word_valid && word_half) begin
        word_valid <= 1'b0;
        word_half  <= 1'b0;
      end else if (word_valid) begin
        word_half <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (in_flight_two) begin
      word       <= template_rdata;
      word_index <= received[6:0];
    end
  end

  // ==========================================================================
  // Multiply and accumulate
  // ==========================================================================

  wire  [3:0] sample_index = {word_index[2:0], word_half};

  // Operands
  reg  [12:0] operand_y;
  reg  [15:0] operand_t;
  reg         operand_valid;
  reg         operand_first;
  reg         operand_last;
  reg   [3:0] operand_column;

  always @(posedge clk) begin
    operand_y      <= {1'b0, raw[sample_index]} - {1'b0, pedestal};
    operand_t      <= word_half ? word[31:16] : word[15:0];
    operand_column <= word_index[6:3];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_valid <= word_valid;
      operand_first <= word_valid && sample_index == 4'd0;
      operand_last  <= word_valid && sample_index == 4'd15;
    end
  end
  wire [31:0] tree_sum;
  wire [31:0] tree_carry;
  wire [31:0] tree_product;

  fit_engine_multiply #(
    .A_BITS (16),
    .B_BITS (13)
  ) u_multiply (
    .operand_a (operand_t),
    .operand_b (operand_y),
    .sum       (tree_sum),
    .carry     (tree_carry)
  );

  assign tree_product = partial_sum + partial_carry;

  always @(posedge clk) begin
    partial_sum        <= tree_sum;
    partial_carry      <= tree_carry;
    multiply_column[0] <= operand_column;
    multiply_column[1] <= multiply_column[0];
    product            <= tree_product[28:0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 2'd0;
      multiply_first <= 2'd0;
      multiply_last  <= 2'd0;
      store          <= 1'b0;
    end else begin
      multiply_valid <= {multiply_valid[0], operand_valid};
      multiply_first <= {multiply_first[0], operand_first};
      multiply_last  <= {multiply_last[0], operand_last};
      store          <= multiply_valid[1] && multiply_last[1];
    end
  end

  always @(posedge clk) begin
    if (multiply_valid[1]) begin
      accumulator <= (multiply_first[1] ? 34'sd0 : accumulator) + {{5{product[28]}}, product};
    end
    store_column <= multiply_column[1];
  end

  // ==========================================================================
  // b values into the factor memory
  // ==========================================================================

  wire signed [33:0] b_shifted = accumulator >>> (4'd14 - scale);
  wire        [17:0] b_value   = (b_shifted > 34'sd131071)  ? 18'h1FFFF :
                                 (b_shifted < -34'sd131072) ? 18'h20000 :
                                                              b_shifted[17:0];

  // One value waits for a free factor port cycle. Values come every 32
  // cycles at most and the fit never holds the port that long.
  assign stored = b_write && b_write_grant;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_write <= 1'b0;
    end else if (store) begin
      b_write <= 1'b1;
    end else if (stored) begin
      b_write <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (store) begin
      b_pending <= b_value;
      b_column  <= store_column;
      b_target  <= fill;
    end
  end

  // Word 48 + 2p + s holds the pair p of set s, the odd column in bits 35:18
  assign b_write_addr = {2'b11, b_column[3:1], b_target};
  assign b_write_data = {10'd0, b_pending, b_pending};
  assign b_write_mask = b_column[0] ? {28'd0, 18'h3FFFF, 18'd0} : {46'd0, 18'h3FFFF};

  // Largest b of the set, the lower column on a tie
  always @(posedge clk) begin
    if (stored && (b_column == 4'd0 || $signed(b_pending) > $signed(set_best[b_target]))) begin
      set_best[b_target]        <= b_pending;
      set_best_column[b_target] <= b_column;
    end
  end

  always @(posedge clk) begin
    if (stored && b_column == 4'd15) begin
      set_scale[fill]     <= scale;
      set_saturated[fill] <= saturated;
      set_channel[fill]   <= channel;
      set_stamp[fill]     <= stamp;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill    <= 1'b0;
      fit_set <= 1'b0;
      full    <= 2'b00;
    end else begin
      if (stored && b_column == 4'd15) begin
        full[fill] <= 1'b1;
        fill       <= ~fill;
      end
      if (window_release) begin
        full[fit_set] <= 1'b0;
        fit_set       <= ~fit_set;
      end
    end
  end

  assign b_set              = fit_set;
  assign window_ready       = full[fit_set];
  assign window_best        = set_best[fit_set];
  assign window_best_column = set_best_column[fit_set];
  assign window_scale       = set_scale[fit_set];
  assign window_saturated   = set_saturated[fit_set];
  assign window_channel     = set_channel[fit_set];
  assign window_stamp       = set_stamp[fit_set];
  assign idle             = (state == STATE_IDLE) && !win_take;
  assign occupied         = |full;

endmodule
