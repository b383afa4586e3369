// ============================================================================
// fit_active_set.v
// Lawson-Hanson sequencer, active set and fit state
// ============================================================================

module fit_active_set (
  input  wire               clk,
  input  wire               rst_n,

  // Window from the correlator
  input  wire               start,
  input  wire         [3:0] scale,
  input  wire               window_saturated,
  input  wire        [17:0] window_best,
  input  wire         [3:0] window_best_column,
  input  wire        [15:0] min_gradient,
  input  wire         [4:0] change_limit,
  input  wire               b_set,

  // Template memory
  output reg                template_read,
  output reg          [7:0] template_addr,
  input  wire        [31:0] template_rdata,

  // Factor memory
  output reg                factor_enable,
  output reg                factor_write,
  output reg          [5:0] factor_addr,
  output wire        [63:0] factor_wdata,
  output wire        [63:0] factor_wmask,
  input  wire        [63:0] factor_rdata,

  // Lanes
  output reg                lane0_load_a,
  output reg                lane0_take_loop,
  output reg         [15:0] lane0_a,
  output reg                lane0_load_b,
  output reg         [15:0] lane0_b,
  output reg          [2:0] lane0_mode,
  output reg         [39:0] lane0_init,
  input  wire signed [39:0] lane0_accumulator,
  output reg                lane1_load_a,
  output reg         [15:0] lane1_a,
  output reg                lane1_load_b,
  output reg         [15:0] lane1_b,
  output reg          [2:0] lane1_mode,
  output reg         [39:0] lane1_init,
  input  wire signed [39:0] lane1_accumulator,

  // Loop stages
  output reg                subtract_enable,
  output reg                subtract_product,
  output reg                subtract_from_init,
  output reg                result_enable,
  output wire         [4:0] result_shift,
  input  wire signed [15:0] difference,
  input  wire signed [15:0] result,
  input  wire signed [15:0] result_next,

  // Gradient bank
  output reg                bank_low_write,
  output reg                bank_low_lane1,
  output reg                bank_high_write,
  output reg                bank_high_lane1,
  output reg          [2:0] bank_pair,
  output reg                bank_first,
  input  wire        [34:0] bank_low_total,
  input  wire        [34:0] bank_high_total,

  // Reciprocal square root
  output reg                rsqrt_start,
  input  wire        [15:0] rsqrt_mantissa,
  input  wire         [4:0] rsqrt_shift,

  // Result
  output reg                done,
  output reg        [255:0] amplitude,
  output reg                limit,
  output reg                saturated,
  output reg         [15:0] fit_cycles,
  output wire               running,
  output wire               finishing
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam PHASE_IDLE     = 3'd0;
  localparam PHASE_START    = 3'd1;
  localparam PHASE_GRADIENT = 3'd2;
  localparam PHASE_ROW      = 3'd3;
  localparam PHASE_SOLVE    = 3'd4;
  localparam PHASE_INTERP   = 3'd5;
  localparam PHASE_OUTPUT   = 3'd6;

  localparam MODE_NONE      = 3'd0;
  localparam MODE_INIT_SUB  = 3'd1;
  localparam MODE_SUB       = 3'd2;
  localparam MODE_INIT_ADD  = 3'd3;
  localparam MODE_INIT_ONLY = 3'd4;

  localparam INIT_NONE      = 3'd0;
  localparam INIT_GRAM      = 3'd1;
  localparam INIT_DIAGONAL  = 3'd2;
  localparam INIT_B_ROUND   = 3'd3;
  localparam INIT_FORWARD   = 3'd4;
  localparam INIT_FEASIBLE  = 3'd6;

  // Factor reads: whole row words, or one entry, into a buffer bank
  localparam DEST_NONE      = 3'd0;
  localparam DEST_BUFFER0   = 3'd2;
  localparam DEST_BUFFER1   = 3'd3;
  localparam DEST_SINGLE0   = 3'd4;
  localparam DEST_SINGLE1   = 3'd5;

  // Operand sources, one-hot. The loop's solved element and difference
  // enter lane 0's operand register straight from the result and
  // subtraction stages.
  localparam A0_TEMPLATE    = 8'b00000001;
  localparam A0_RESULT      = 8'b00000010;
  localparam A0_HOLD        = 8'b00000100;
  localparam A0_FORWARD     = 8'b00001000;
  localparam A0_STEP        = 8'b00010000;
  localparam A0_TEMPLATE_HI = 8'b00100000;
  localparam A0_DIFFERENCE  = 8'b01000000;
  localparam A0_SOLVED      = 8'b10000000;

  localparam B0_SOLUTION    = 7'b0000001;
  localparam B0_COEFFICIENT = 7'b0000010;
  localparam B0_MANTISSA    = 7'b0000100;
  localparam B0_RESULT      = 7'b0001000;
  localparam B0_RSQRT       = 7'b0010000;
  localparam B0_DELTA       = 7'b0100000;
  localparam B0_GRADIENT    = 7'b1000000;

  localparam A1_TEMPLATE    = 5'b00001;
  localparam A1_BUFFER      = 5'b00010;
  localparam A1_ENTRY       = 5'b00100;
  localparam A1_STEP        = 5'b01000;
  localparam A1_TEMPLATE_LO = 5'b10000;

  localparam B1_SOLUTION    = 5'b00001;
  localparam B1_ENTRY       = 5'b00010;
  localparam B1_FORWARD     = 5'b00100;
  localparam B1_DELTA       = 5'b01000;
  localparam B1_GRADIENT    = 5'b10000;

  localparam ROUND_BIAS     = 40'd2048;

  // Cycles from the start of the reciprocal square root to its result
  localparam RSQRT_CYCLES   = 10'd15;

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  reg   [2:0] phase;
  reg   [9:0] count;
  reg   [4:0] window;
  reg   [3:0] step;
  reg   [3:0] period;
  reg   [4:0] active;
  reg   [4:0] changes;
  reg   [4:0] limit_value;
  reg   [3:0] row;
  reg         refactor;
  reg         overlap;
  reg   [9:0] pivot_time;
  reg   [9:0] dot_time;
  reg   [9:0] dot_last;
  reg   [9:0] solve_end;
  reg   [9:0] handover_time;
  reg         tail_pending;
  reg   [3:0] tail_slot;
  reg   [9:0] tail_time;

  reg   [3:0] order      [0:15];
  reg   [3:0] column     [0:15];
  reg  [15:0] slot_active;
  reg  [15:0] used;

  reg         issue_run;
  reg   [3:0] issue_position;
  reg   [4:0] issue_index;
  reg   [2:0] issue_pair;
  reg   [1:0] issue_left;

  reg  [15:0] candidates;
  reg   [3:0] divide_count;
  reg   [3:0] candidate;
  reg   [3:0] candidate_second;
  reg         candidate_pair;
  reg         divide_first;
  reg         updating;

  // Sequencer events and the enables of the registers that they load, each
  // registered from the cycle before
  reg         add_event;
  reg         handover_event;
  reg         row_end_event;
  reg         solve_end_event;
  reg         solve_clean;
  reg         update_event;
  reg         period_write;
  reg         row_write;
  reg         solve_end_write;
  reg         active_write;
  reg         candidates_write;
  reg         divide_write;
  reg  [15:0] order_write;
  reg  [15:0] column_write;
  reg  [15:0] feasible_write;
  reg         solve_start;
  reg         issue_ready;

  // ==========================================================================
  // Fit data, rows by position and the rest by slot
  // ==========================================================================

  reg  [15:0] entry      [0:15];
  reg  [15:0] buffer0    [0:15];
  reg  [15:0] buffer1    [0:15];
  reg  [15:0] forward    [0:15];
  reg  [15:0] solution   [0:15];
  reg  [14:0] feasible   [0:15];
  reg  [13:0] mantissa   [0:15];
  reg   [4:0] shift      [0:15];
  reg  [15:0] forward_hold;

  reg  [39:0] threshold;
  reg  [39:0] pair_value;
  reg   [3:0] pair_column;
  reg         pair_valid;
  reg         pair_ready;
  reg         pair_qualifies;
  reg  [39:0] best_value;
  reg   [3:0] best_column;
  reg         best_valid;
  reg         best_qualifies;

  reg  [14:0] step_size;
  reg   [3:0] drop;
  reg  [15:0] delta0;
  reg  [15:0] delta1;

  wire [15:0] divide_quotient;
  wire [15:0] second_quotient;

  integer index;

  assign running = (phase != PHASE_IDLE);

  // ==========================================================================
  // Derived control values
  // ==========================================================================

  wire  [3:0] target        = order[row];
  wire  [3:0] target_column = column[target];
  wire  [4:0] loop_row      = window - 5'd2;
  wire  [4:0] next_row      = window - 5'd1;
  wire  [4:0] done_row      = window - 5'd3;
  wire  [3:0] loop_slot     = order[loop_row[3:0]];
  wire  [4:0] next_terms    = next_row - 5'd1;
  wire  [4:0] last_row      = {1'b0, row} - 5'd1;
  wire        last_step     = (step == period - 4'd1);

  wire  [3:0] top_slot      = order[active[3:0] - 4'd1];
  wire  [4:0] solve_index   = active - 5'd1 - window;
  wire  [3:0] solve_slot    = order[solve_index[3:0]];
  wire  [4:0] fill_column   = active - 5'd3 - window;
  wire  [4:0] fill_row      = active - 5'd1 - {1'b0, step};

  wire  [4:0] half_active   = (active + 5'd1) >> 1;
  wire  [9:0] update_offset = count - 10'd5;
  wire  [2:0] update_pair   = update_offset[2:0];

  // Dot product of the new row with z', behind the last loop row
  wire        dot_late      = (count > dot_time) && (count < dot_time + {6'd0, row});
  wire        dot_active    = (phase == PHASE_ROW) && (row != 4'd0) && (dot_late || count == dot_last);
  wire  [9:0] dot_offset    = count - dot_time - 10'd1;
  wire  [3:0] dot_index     = (count == dot_last) ? last_row[3:0] : dot_offset[3:0];

  // First word of the packed row at position i = 4g + h: (g + 1)(2g + h)
  function [5:0] row_base;
    input [3:0] position;
    begin
      case (position)
        4'd0:    row_base = 6'd0;
        4'd1:    row_base = 6'd1;
        4'd2:    row_base = 6'd2;
        4'd3:    row_base = 6'd3;
        4'd4:    row_base = 6'd4;
        4'd5:    row_base = 6'd6;
        4'd6:    row_base = 6'd8;
        4'd7:    row_base = 6'd10;
        4'd8:    row_base = 6'd12;
        4'd9:    row_base = 6'd15;
        4'd10:   row_base = 6'd18;
        4'd11:   row_base = 6'd21;
        4'd12:   row_base = 6'd24;
        4'd13:   row_base = 6'd28;
        4'd14:   row_base = 6'd32;
        default: row_base = 6'd36;
      endcase
    end
  endfunction

  // Words of row i that hold its entries before the diagonal
  function [3:0] row_words_of;
    input [3:0] position;
    reg   [3:0] preceding;
    begin
      preceding    = position - 4'd1;
      row_words_of = {2'd0, preceding[3:2]} + 4'd1;
    end
  endfunction

  function [39:0] widen;
    input [17:0] value;
    begin
      widen = {{10{value[17]}}, value, 12'd0};
    end
  endfunction

  function [39:0] widen16;
    input [15:0] value;
    begin
      widen16 = {{12{value[15]}}, value, 12'd0};
    end
  endfunction

  function [15:0] saturate17;
    input [16:0] value;
    begin
      if (value[16] != value[15]) begin
        saturate17 = value[16] ? 16'h8000 : 16'h7FFF;
      end else begin
        saturate17 = value[15:0];
      end
    end
  endfunction

  // Negative amplitudes of the solve, by slot and then by position
  reg  [15:0] negative_slot;
  reg  [15:0] negative;
  always @* begin
    for (index = 0; index < 16; index = index + 1) begin
      negative_slot[index] = slot_active[index] && (solution[index][15] || (solution[index] == 16'd0));
    end
    for (index = 0; index < 16; index = index + 1) begin
      negative[index] = negative_slot[order[index]] && (index < active);
    end
  end

  // Two lowest remaining candidates
  reg   [3:0] lowest;
  reg   [3:0] second;
  reg         second_valid;
  reg  [15:0] remaining;
  always @* begin
    lowest = 4'd0;
    for (index = 15; index >= 0; index = index - 1) begin
      if (candidates[index]) begin
        lowest = index[3:0];
      end
    end
    remaining    = candidates & ~(16'd1 << lowest);
    second       = 4'd0;
    second_valid = |remaining;
    for (index = 15; index >= 0; index = index - 1) begin
      if (remaining[index]) begin
        second = index[3:0];
      end
    end
  end

  // ==========================================================================
  // Gradient terms in the lanes' free cycles of the solve
  // ==========================================================================

  // The Gram words are taken in the order in which z is solved and then by
  // pair of columns, and a pair with no inactive column is passed over. The
  // lanes for a cycle are chosen four cycles ahead, with the template read,
  // from the solve's own use of the lanes two decode cycles later.
  reg   [7:0] open_pair;
  reg   [2:0] first_open;
  reg   [2:0] after_open;
  reg         after_exists;

  always @* begin
    for (index = 0; index < 8; index = index + 1) begin
      open_pair[index] = ~(used[2 * index] & used[2 * index + 1]);
    end
    first_open   = 3'd0;
    after_open   = 3'd0;
    after_exists = 1'b0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (open_pair[index]) begin
        first_open = index[2:0];
      end
      if (open_pair[index] && index > issue_pair) begin
        after_open   = index[2:0];
        after_exists = 1'b1;
      end
    end
  end

  function [1:0] wanted;
    input [2:0] pair;
    begin
      wanted = {~used[{pair, 1'b1}], ~used[{pair, 1'b0}]};
    end
  endfunction

  // The solve's own use of the lanes, decoded from its window and step three
  // cycles ahead and registered. The value in the first cycle of a solve is
  // not used, because no term is chosen before its third cycle.
  wire  [4:0] ahead_raw     = {1'b0, step} + 5'd3;
  wire        ahead_wraps   = (ahead_raw >= {1'b0, period});
  wire  [4:0] ahead_window  = ahead_wraps ? window + 5'd1 : window;
  wire  [4:0] ahead_step    = ahead_wraps ? ahead_raw - {1'b0, period} : ahead_raw;
  wire        ahead_last    = (ahead_step == {1'b0, period} - 5'd1);
  wire        solving       = (phase == PHASE_SOLVE);
  reg         lane0_taken;
  reg         lane1_taken;

  always @(posedge clk) begin
    lane0_taken <= solving && (((ahead_window >= 5'd1) && (ahead_window <= active - 5'd1) &&
                                (ahead_step == 5'd2)) ||
                               (ahead_last && (ahead_window + 5'd1 <= active - 5'd1)));
    lane1_taken <= solving && (ahead_window >= 5'd1) && (ahead_window + 5'd1 <= active - 5'd1) &&
                   (ahead_step < ahead_window);
  end

  wire  [1:0] first_wanted  = issue_left[0] ? 2'b01 : 2'b10;
  wire        take0         = issue_ready && !lane0_taken;
  wire        take1         = issue_ready && !lane1_taken && (lane0_taken || (issue_left == 2'b11));
  wire        half0         = ~issue_left[0];
  wire        half1         = lane0_taken ? ~issue_left[0] : 1'b1;
  wire  [1:0] left_after    = (take0 && take1) ? 2'b00 :
                              (take0 || take1) ? (issue_left & ~first_wanted) :
                                                 issue_left;
  wire        word_done     = (take0 || take1) && (left_after == 2'b00);
  wire        issue_final   = (take0 || take1) && (issue_position == 4'd0);
  wire        issue_last    = word_done && (issue_position == 4'd0) && !after_exists;
  wire        solve_goes_on = solve_clean && (changes != limit_value);
  wire        issue_abort   = solve_end_event && !solve_goes_on;

  // Terms on their way to the lanes, the bank and the compare, by cycle
  // after the choice. The terms of z(0) are the last of their columns.
  reg         term0_valid  [1:4];
  reg         term0_high   [1:4];
  reg         term1_valid  [1:4];
  reg         term1_high   [1:4];
  reg   [3:0] term_slot    [1:2];
  reg         term_first   [1:4];
  reg   [2:0] term_pair    [1:8];
  reg   [7:5] low_final;
  reg   [7:5] high_final;
  reg  [10:1] final_token;
  reg  [10:1] last_token;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_run   <= 1'b0;
      final_token <= 10'd0;
      last_token  <= 10'd0;
      for (index = 1; index <= 4; index = index + 1) begin
        term0_valid[index] <= 1'b0;
        term1_valid[index] <= 1'b0;
      end
    end else begin
      if (solve_start) begin
        issue_run      <= (active != 5'd0) && (active != 5'd16);
        issue_position <= active[3:0] - 4'd1;
        issue_index    <= 5'd0;
        issue_pair     <= first_open;
        issue_left     <= wanted(first_open);
      end else if (word_done) begin
        if (after_exists) begin
          issue_pair <= after_open;
          issue_left <= wanted(after_open);
        end else if (issue_position == 4'd0) begin
          issue_run <= 1'b0;
        end else begin
          issue_position <= issue_position - 4'd1;
          issue_index    <= issue_index + 5'd1;
          issue_pair     <= first_open;
          issue_left     <= wanted(first_open);
        end
      end else begin
        issue_left <= left_after;
      end
      if (issue_abort) begin
        issue_run <= 1'b0;
      end

      term0_valid[1] <= take0 && !issue_abort;
      term1_valid[1] <= take1 && !issue_abort;
      final_token    <= {final_token[9:1], issue_final && !issue_abort};
      last_token     <= {last_token[9:1], issue_last && !issue_abort};
      for (index = 2; index <= 4; index = index + 1) begin
        term0_valid[index] <= term0_valid[index - 1] && !issue_abort;
        term1_valid[index] <= term1_valid[index - 1] && !issue_abort;
      end
      if (issue_abort) begin
        final_token <= 10'd0;
        last_token  <= 10'd0;
      end
    end
  end

  always @(posedge clk) begin
    term0_high[1] <= half0;
    term1_high[1] <= half1;
    term_slot[1]  <= order[issue_position];
    term_first[1] <= (issue_index == 5'd0);
    term_pair[1]  <= issue_pair;
    term_slot[2]  <= term_slot[1];
    for (index = 2; index <= 4; index = index + 1) begin
      term0_high[index] <= term0_high[index - 1];
      term1_high[index] <= term1_high[index - 1];
      term_first[index] <= term_first[index - 1];
    end
    for (index = 2; index <= 8; index = index + 1) begin
      term_pair[index] <= term_pair[index - 1];
    end
    low_final[5]  <= (term0_valid[4] && !term0_high[4]) || (term1_valid[4] && !term1_high[4]);
    high_final[5] <= (term0_valid[4] && term0_high[4]) || (term1_valid[4] && term1_high[4]);
    low_final[6]  <= low_final[5];
    high_final[6] <= high_final[5];
    low_final[7]  <= low_final[6];
    high_final[7] <= high_final[6];
  end

  // Half, lane and pair of each term, a cycle before the products
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_low_write  <= 1'b0;
      bank_high_write <= 1'b0;
    end else begin
      bank_low_write  <= (term0_valid[4] && !term0_high[4]) || (term1_valid[4] && !term1_high[4]);
      bank_high_write <= (term0_valid[4] && term0_high[4]) || (term1_valid[4] && term1_high[4]);
    end
  end

  always @(posedge clk) begin
    bank_low_lane1  <= term1_valid[4] && !term1_high[4];
    bank_high_lane1 <= term1_valid[4] && term1_high[4];
    bank_pair       <= term_pair[4];
    bank_first      <= term_first[4];
  end

  // ==========================================================================
  // Decode, one cycle ahead of the data path
  // ==========================================================================

  // The decoded control of a cycle is registered and acts in the next cycle,
  // so every operand select, slot index and write enable of the data path
  // starts at a register. Data decisions therefore wait one extra cycle.

  reg         next_template_read;
  reg   [7:0] next_template_addr;
  reg         next_factor_enable;
  reg         next_factor_write;
  reg   [5:0] next_factor_addr;
  reg   [1:0] next_factor_lane;
  reg   [3:0] next_factor_position;
  reg   [7:0] next_a0;
  reg   [6:0] next_b0;
  reg   [4:0] next_a1;
  reg   [4:0] next_b1;
  reg   [2:0] next_mode0;
  reg   [2:0] next_mode1;
  reg   [3:0] next_entry1_position;
  reg   [3:0] next_solution_slot;
  reg   [3:0] next_mantissa_slot;
  reg   [3:0] next_forward_slot;
  reg         next_buffer_bank;
  reg   [3:0] next_buffer_position;
  reg         next_subtract_enable;
  reg         next_subtract_product;
  reg         next_subtract_from_init;
  reg         next_result_enable;
  reg         next_shift_from_rsqrt;
  reg   [3:0] next_shift_slot;
  reg         next_rsqrt_start;
  reg   [2:0] next_init0;
  reg   [3:0] next_init0_at;
  reg   [2:0] next_init1;
  reg   [3:0] next_init1_at;
  reg   [2:0] next_dest;
  reg   [1:0] next_word;
  reg   [3:0] next_read_position;
  reg         next_coefficient_bank;
  reg   [3:0] next_coefficient_position;
  reg         next_divide_start;
  reg         next_divide_compare;
  reg         next_delta_load;
  reg   [3:0] next_delta1_slot;
  reg         next_feasible_store0;
  reg         next_feasible_store1;
  reg         next_feasible_zero0;
  reg         next_feasible_zero1;
  reg   [3:0] next_feasible_slot0;
  reg   [3:0] next_feasible_slot1;
  reg         next_entry_store;
  reg         next_forward_store;
  reg         next_solution_store;
  reg         next_rsqrt_store;
  reg   [3:0] next_store_slot;
  reg   [3:0] next_store_position;
  reg   [3:0] next_target_slot;
  reg         next_output_clear;
  reg         next_output_write;
  reg   [3:0] next_feasible_slot;
  reg   [3:0] next_output_column;
  reg         next_best_clear;
  reg         next_b_fetch;
  reg   [3:0] next_gradient_slot;
  reg   [3:0] next_solved_column;

  reg   [3:0] term;
  reg   [3:0] pair_first;
  reg   [3:0] pair_second;
  reg   [3:0] output_index;
  reg   [9:0] read_step;

  always @* begin
    next_template_read        = 1'b0;
    next_template_addr        = 8'd0;
    next_factor_enable        = 1'b0;
    next_factor_write         = 1'b0;
    next_factor_addr          = 6'd0;
    next_factor_lane          = 2'd0;
    next_factor_position      = 4'd0;
    next_a0                   = 8'd0;
    next_b0                   = 7'd0;
    next_a1                   = 5'd0;
    next_b1                   = 5'd0;
    next_mode0                = MODE_NONE;
    next_mode1                = MODE_NONE;
    next_entry1_position      = 4'd0;
    next_solution_slot        = 4'd0;
    next_mantissa_slot        = 4'd0;
    next_forward_slot         = 4'd0;
    next_buffer_bank          = 1'b0;
    next_buffer_position      = 4'd0;
    next_subtract_enable      = 1'b0;
    next_subtract_product     = 1'b0;
    next_subtract_from_init   = 1'b0;
    next_result_enable        = 1'b0;
    next_shift_from_rsqrt     = 1'b0;
    next_shift_slot           = 4'd0;
    next_rsqrt_start          = 1'b0;
    next_init0                = INIT_NONE;
    next_init0_at             = 4'd0;
    next_init1                = INIT_NONE;
    next_init1_at             = 4'd0;
    next_dest                 = DEST_NONE;
    next_word                 = 2'd0;
    next_read_position        = 4'd0;
    next_coefficient_bank     = 1'b0;
    next_coefficient_position = 4'd0;
    next_divide_start         = 1'b0;
    next_divide_compare       = 1'b0;
    next_delta_load           = 1'b0;
    next_delta1_slot          = 4'd0;
    next_feasible_store0      = 1'b0;
    next_feasible_store1      = 1'b0;
    next_feasible_zero0       = 1'b0;
    next_feasible_zero1       = 1'b0;
    next_feasible_slot0       = 4'd0;
    next_feasible_slot1       = 4'd0;
    next_entry_store          = 1'b0;
    next_forward_store        = 1'b0;
    next_solution_store       = 1'b0;
    next_rsqrt_store          = 1'b0;
    next_store_slot           = 4'd0;
    next_store_position       = 4'd0;
    next_target_slot          = 4'd0;
    next_output_clear         = 1'b0;
    next_output_write         = 1'b0;
    next_feasible_slot        = 4'd0;
    next_output_column        = 4'd0;
    next_best_clear           = 1'b0;
    next_b_fetch              = 1'b0;
    next_gradient_slot        = 4'd0;
    next_solved_column        = 4'd0;
    term                      = 4'd0;
    pair_first                = 4'd0;
    pair_second               = 4'd0;
    output_index              = count[3:0] - 4'd1;
    read_step                 = 10'd0;

    case (phase)

      // ----------------------------------------------------------------------
      // Gradient: the tail of the terms formed during the solve
      // ----------------------------------------------------------------------
      PHASE_GRADIENT: begin
        next_output_clear = (count == 10'd0) && (active == 5'd0);
      end

      // ----------------------------------------------------------------------
      // Row of the factor: forward substitution, pivot, reciprocal, z'
      // ----------------------------------------------------------------------
      PHASE_ROW: begin
        // b of the new column, in a cycle free of factor traffic
        if (count == 10'd0) begin
          next_factor_enable = 1'b1;
          next_factor_addr   = {2'b11, target_column[3:1], b_set};
          next_b_fetch       = 1'b1;
        end

        // Row buffers, two windows ahead of their loop row
        if (row >= 4'd2 && count == 10'd1) begin
          next_factor_enable = 1'b1;
          next_factor_addr   = row_base(4'd1);
          next_dest          = DEST_BUFFER1;
          next_word          = 2'd0;
        end
        read_step = {6'd0, step} - 10'd2;
        if (window >= 5'd2 && window <= last_row && step >= 4'd2 && read_step[3:0] < row_words_of(window[3:0])) begin
          next_factor_enable = 1'b1;
          next_factor_addr   = row_base(window[3:0]) + {4'd0, read_step[1:0]};
          next_dest          = window[0] ? DEST_BUFFER1 : DEST_BUFFER0;
          next_word          = read_step[1:0];
        end

        // Entries of the new row, one masked write each
        if (step == 4'd0 && window >= 5'd3 && window <= {1'b0, row} + 5'd2) begin
          next_factor_enable   = 1'b1;
          next_factor_write    = 1'b1;
          next_factor_addr     = row_base(row) + {4'd0, done_row[3:2]};
          next_factor_lane     = done_row[1:0];
          next_factor_position = done_row[3:0];
        end

        // Loop rows: the subtraction and result stages load lane 0's
        // operands for the next multiply
        if (window >= 5'd2 && window <= {1'b0, row} + 5'd1) begin
          if (step == 4'd2) begin
            next_subtract_enable    = 1'b1;
            next_subtract_product   = (window >= 5'd3);
            next_subtract_from_init = (window == 5'd2);
            next_a0                 = A0_DIFFERENCE;
            next_b0                 = B0_MANTISSA;
            next_mantissa_slot      = loop_slot;
          end
          if (step == 4'd5) begin
            next_result_enable  = 1'b1;
            next_shift_slot     = loop_slot;
            next_entry_store    = 1'b1;
            next_store_position = loop_row[3:0];
            next_a0             = A0_SOLVED;
          end
        end

        // Newest coefficient of the next loop row
        if (row != 4'd0 && last_step && next_row >= 5'd1 && next_row <= last_row) begin
          next_b0                   = B0_COEFFICIENT;
          next_coefficient_bank     = next_row[0];
          next_coefficient_position = loop_row[3:0];
        end

        // Partial sums of the next loop row on lane 1
        if (row != 4'd0 && count == 10'd0) begin
          next_template_read = 1'b1;
          next_template_addr = {1'b1, target_column, column[order[0]][3:1]};
          next_mode1         = MODE_INIT_ONLY;
          next_init1         = INIT_GRAM;
          next_init1_at      = {3'd0, column[order[0]][0]};
        end
        if (row != 4'd0 && next_row >= 5'd1 && next_row <= last_row &&
            {1'b0, step} < ((next_terms == 5'd0) ? 5'd1 : next_terms)) begin
          if (step == 4'd0) begin
            next_template_read = 1'b1;
            next_template_addr = {1'b1, target_column, column[order[next_row[3:0]]][3:1]};
            next_init1         = INIT_GRAM;
            next_init1_at      = {3'd0, column[order[next_row[3:0]]][0]};
          end
          if (next_terms == 5'd0) begin
            next_mode1 = MODE_INIT_ONLY;
          end else begin
            next_a1              = A1_BUFFER;
            next_buffer_bank     = next_row[0];
            next_buffer_position = step;
            next_b1              = B1_ENTRY;
            next_entry1_position = step;
            next_mode1           = (step == 4'd0) ? MODE_INIT_SUB : MODE_SUB;
          end
        end

        // Squares of the entries on lane 0, from the diagonal loaded in a
        // free template cycle of the first loop row
        if (row != 4'd0 && count == 10'd2) begin
          next_template_read = 1'b1;
          next_template_addr = {1'b1, target_column, target_column[3:1]};
          next_mode0         = MODE_INIT_ONLY;
          next_init0         = INIT_DIAGONAL;
          next_init0_at      = {3'd0, target_column[0]};
        end
        if (step == 4'd0 && window >= 5'd3 && window <= {1'b0, row} + 5'd2) begin
          next_a0    = A0_RESULT;
          next_b0    = B0_RESULT;
          next_mode0 = MODE_SUB;
        end
        if (row == 4'd0 && count == 10'd0) begin
          next_template_read = 1'b1;
          next_template_addr = {1'b1, target_column, target_column[3:1]};
          next_mode0         = MODE_INIT_ONLY;
          next_init0         = INIT_DIAGONAL;
          next_init0_at      = {3'd0, target_column[0]};
          next_mode1         = MODE_INIT_ONLY;
          next_init1         = INIT_B_ROUND;
          next_init1_at      = target_column;
        end

        // Dot product of the new row with z' on lane 1
        if (dot_active) begin
          next_a1              = A1_ENTRY;
          next_b1              = B1_FORWARD;
          next_entry1_position = dot_index;
          next_forward_slot    = order[dot_index];
          next_mode1           = (dot_index == 4'd0) ? MODE_INIT_SUB : MODE_SUB;
          if (dot_index == 4'd0) begin
            next_init1    = INIT_B_ROUND;
            next_init1_at = target_column;
          end
        end

        // Pivot, reciprocal and z'
        if (count == pivot_time) begin
          next_subtract_enable = 1'b1;
          next_rsqrt_start     = 1'b1;
        end
        if (!overlap && count == pivot_time + RSQRT_CYCLES) begin
          next_a0          = A0_HOLD;
          next_b0          = B0_RSQRT;
          next_rsqrt_store = 1'b1;
          next_target_slot = target;
        end
        if (!overlap && count == pivot_time + RSQRT_CYCLES + 10'd3) begin
          next_result_enable    = 1'b1;
          next_shift_from_rsqrt = 1'b1;
          next_forward_store    = 1'b1;
          next_target_slot      = target;
        end

        // The row before finishes its reciprocal and z' here, with the
        // operands loaded in the third cycle of a loop row and the result in
        // the sixth, which leave lane 0 and the result stage free
        if (tail_pending && count == tail_time) begin
          next_a0          = A0_HOLD;
          next_b0          = B0_RSQRT;
          next_rsqrt_store = 1'b1;
          next_target_slot = tail_slot;
        end
        if (tail_pending && count == tail_time + 10'd3) begin
          next_result_enable    = 1'b1;
          next_shift_from_rsqrt = 1'b1;
          next_forward_store    = 1'b1;
          next_target_slot      = tail_slot;
        end
      end

      // ----------------------------------------------------------------------
      // Back substitution
      // ----------------------------------------------------------------------
      PHASE_SOLVE: begin
        // Amplitudes are written as each z is solved, and the column choice
        // starts again
        if (count == 10'd0) begin
          next_output_clear = 1'b1;
          next_best_clear   = 1'b1;
        end
        if (active != 5'd0) begin
          if (count == 10'd0) begin
            next_a0            = A0_FORWARD;
            next_forward_slot  = top_slot;
            next_b0            = B0_MANTISSA;
            next_mantissa_slot = top_slot;
            if (active >= 5'd2) begin
              next_mode1    = MODE_INIT_ONLY;
              next_init1    = INIT_FORWARD;
              next_init1_at = order[active[3:0] - 4'd2];
            end
          end
          if (count == 10'd3) begin
            next_result_enable  = 1'b1;
            next_shift_slot     = top_slot;
            next_solution_store = 1'b1;
            next_store_slot     = top_slot;
            next_solved_column  = column[top_slot];
            if (active >= 5'd2) begin
              next_a0 = A0_SOLVED;
            end
          end

          // Column buffers, one term a read from the word of its row
          if (active >= 5'd2 && count == 10'd0) begin
            term               = active[3:0] - 4'd2;
            next_factor_enable = 1'b1;
            next_factor_addr   = row_base(active[3:0] - 4'd1) + {4'd0, term[3:2]};
            next_word          = term[1:0];
            next_read_position = active[3:0] - 4'd1;
            next_dest          = DEST_SINGLE1;
          end
          if (active >= 5'd3 && (count == 10'd1 || count == 10'd2)) begin
            term               = active[3:0] - 4'd3;
            next_factor_enable = 1'b1;
            next_factor_addr   = row_base(active[3:0] - count[3:0]) + {4'd0, term[3:2]};
            next_word          = term[1:0];
            next_read_position = active[3:0] - count[3:0];
            next_dest          = DEST_SINGLE0;
          end
          if (window >= 5'd1 && window + 5'd3 <= active && {1'b0, step} <= window + 5'd1) begin
            term               = fill_column[3:0];
            next_factor_enable = 1'b1;
            next_factor_addr   = row_base(fill_row[3:0]) + {4'd0, term[3:2]};
            next_word          = term[1:0];
            next_read_position = fill_row[3:0];
            next_dest          = window[0] ? DEST_SINGLE1 : DEST_SINGLE0;
          end

          // Newest coefficient, column i at row i + 1. In windows longer
          // than six cycles z is taken again from the result register,
          // because lane 0 forms gradient terms in between.
          if (last_step && window + 5'd1 <= active - 5'd1) begin
            next_b0                   = B0_COEFFICIENT;
            next_coefficient_bank     = ~window[0];
            next_coefficient_position = active[3:0] - 4'd1 - window[3:0];
            if (window != 5'd0 && period != 4'd6) begin
              next_a0 = A0_RESULT;
            end
          end

          // Loop steps
          if (window >= 5'd1 && window <= active - 5'd1) begin
            if (step == 4'd2) begin
              next_subtract_enable  = 1'b1;
              next_subtract_product = 1'b1;
              next_a0               = A0_DIFFERENCE;
              next_b0               = B0_MANTISSA;
              next_mantissa_slot    = solve_slot;
            end
            if (step == 4'd5) begin
              next_result_enable  = 1'b1;
              next_shift_slot     = solve_slot;
              next_solution_store = 1'b1;
              next_store_slot     = solve_slot;
              next_solved_column  = column[solve_slot];
              if (period == 4'd6 && window + 5'd1 <= active - 5'd1) begin
                next_a0 = A0_SOLVED;
              end
            end
          end

          // Partial sums of the next step
          if (window >= 5'd1 && window + 5'd1 <= active - 5'd1 && {1'b0, step} < window) begin
            term                 = active[3:0] - 4'd1 - step;
            next_a1              = A1_BUFFER;
            next_buffer_bank     = ~window[0];
            next_buffer_position = term;
            next_b1              = B1_SOLUTION;
            next_solution_slot   = order[term];
            next_mode1           = (step == 4'd0) ? MODE_INIT_SUB : MODE_SUB;
            if (step == 4'd0) begin
              next_init1    = INIT_FORWARD;
              next_init1_at = order[active[3:0] - 4'd2 - window[3:0]];
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Interpolation step, two candidates at a time
      // ----------------------------------------------------------------------
      PHASE_INTERP: begin
        if (!updating && divide_count == 4'd0) begin
          next_divide_start  = 1'b1;
          next_solution_slot = order[lowest];
          next_feasible_slot = order[lowest];
          next_delta1_slot   = order[second];
        end
        if (!updating && divide_count == 4'd9) begin
          next_divide_compare = 1'b1;
        end
        if (updating && count < {5'd0, half_active}) begin
          pair_first         = {count[2:0], 1'b0};
          pair_second        = {count[2:0], 1'b1};
          next_delta_load    = 1'b1;
          next_solution_slot = order[pair_first];
          next_feasible_slot = order[pair_first];
          next_delta1_slot   = order[pair_second];
        end
        if (updating && count >= 10'd1 && count <= {5'd0, half_active}) begin
          pair_first    = {count[2:0] - 3'd1, 1'b0};
          pair_second   = {count[2:0] - 3'd1, 1'b1};
          next_a0       = A0_STEP;
          next_b0       = B0_DELTA;
          next_mode0    = MODE_INIT_ADD;
          next_init0    = INIT_FEASIBLE;
          next_init0_at = order[pair_first];
          next_a1       = A1_STEP;
          next_b1       = B1_DELTA;
          next_mode1    = MODE_INIT_ADD;
          next_init1    = INIT_FEASIBLE;
          next_init1_at = order[pair_second];
        end
        if (updating && count >= 10'd5 && count < {5'd0, half_active} + 10'd5) begin
          next_feasible_slot0  = order[{update_pair, 1'b0}];
          next_feasible_slot1  = order[{update_pair, 1'b1}];
          next_feasible_store0 = ({1'b0, update_pair, 1'b0} < active);
          next_feasible_store1 = ({1'b0, update_pair, 1'b1} < active);
          next_feasible_zero0  = ({update_pair, 1'b0} == drop);
          next_feasible_zero1  = ({update_pair, 1'b1} == drop);
        end
      end

      // ----------------------------------------------------------------------
      // Amplitudes out after the change limit
      // ----------------------------------------------------------------------
      PHASE_OUTPUT: begin
        next_output_clear  = (count == 10'd0);
        next_output_write  = (count != 10'd0) && (count <= {5'd0, active});
        next_feasible_slot = order[output_index];
        next_output_column = column[order[output_index]];
      end

      default: begin
      end

    endcase

    // Gradient terms: the Gram word now, the operands two cycles later, and
    // for a last term the b pair two cycles after that
    if (take0 || take1) begin
      next_template_read = 1'b1;
      next_template_addr = {1'b1, column[order[issue_position]], issue_pair};
    end
    if (term0_valid[2]) begin
      next_a0 = term0_high[2] ? A0_TEMPLATE_HI : A0_TEMPLATE;
      next_b0 = B0_GRADIENT;
    end
    if (term1_valid[2]) begin
      next_a1 = term1_high[2] ? A1_TEMPLATE : A1_TEMPLATE_LO;
      next_b1 = B1_GRADIENT;
    end
    next_gradient_slot = term_slot[2];
    if (final_token[4]) begin
      next_factor_enable = 1'b1;
      next_factor_addr   = {2'b11, term_pair[4], b_set};
    end
  end

  // ==========================================================================
  // Decoded control registers
  // ==========================================================================

  reg   [3:0] factor_position;
  reg   [1:0] factor_lane;
  reg   [4:0] shift_value;
  reg   [2:0] init0_select   [0:2];
  reg   [3:0] init0_index    [0:2];
  reg   [2:0] init1_select   [0:2];
  reg   [3:0] init1_index    [0:2];
  reg   [2:0] read_dest      [0:2];
  reg         b_fetch        [0:2];
  reg   [1:0] read_word      [0:2];
  reg   [3:0] read_position  [0:2];
  reg         divide_start;
  reg         divide_compare;
  reg   [3:0] compare_candidate;
  reg   [3:0] compare_second;
  reg         compare_pair;
  reg         compare_first;
  reg         delta_load;
  reg         feasible_store0;
  reg         feasible_store1;
  reg         feasible_zero0;
  reg         feasible_zero1;
  reg  [15:0] feasible_select0;
  reg  [15:0] feasible_select1;
  reg         entry_store;
  reg         forward_store;
  reg         solution_store;
  reg         rsqrt_store;
  reg  [15:0] store_select;
  reg  [15:0] position_select;
  reg  [15:0] target_select;
  reg         output_clear;
  reg         output_write;
  reg  [15:0] output_target;
  reg         best_clear;
  reg         solved_write;
  reg   [3:0] solved_column;
  reg         hold_load;

  // Operand selects, one-hot. Each is held in two copies, one for each byte
  // of the operand, so that every select net drives eight gates. The keep
  // attribute stops synthesis from merging the copies.
  (* keep *) reg   [5:0] select_a0_low;
  (* keep *) reg   [5:0] select_a0_high;
  (* keep *) reg   [6:0] select_b0_low;
  (* keep *) reg   [6:0] select_b0_high;
  (* keep *) reg   [4:0] select_a1_low;
  (* keep *) reg   [4:0] select_a1_high;
  (* keep *) reg   [4:0] select_b1_low;
  (* keep *) reg   [4:0] select_b1_high;
  (* keep *) reg  [15:0] solution_pick_low;
  (* keep *) reg  [15:0] solution_pick_high;
  (* keep *) reg  [15:0] gradient_pick_low;
  (* keep *) reg  [15:0] gradient_pick_high;
  (* keep *) reg  [15:0] mantissa_pick_low;
  (* keep *) reg  [15:0] mantissa_pick_high;
  (* keep *) reg  [15:0] forward_pick_low;
  (* keep *) reg  [15:0] forward_pick_high;
  (* keep *) reg  [15:0] entry1_pick_low;
  (* keep *) reg  [15:0] entry1_pick_high;
  (* keep *) reg  [31:0] buffer_pick_low;
  (* keep *) reg  [31:0] buffer_pick_high;
  (* keep *) reg  [31:0] coefficient_pick_low;
  (* keep *) reg  [31:0] coefficient_pick_high;

  // Slots of the step's operands, one-hot, one copy for each array read
  (* keep *) reg  [15:0] feasible_pick;
  (* keep *) reg  [15:0] delta1_pick_solution;
  (* keep *) reg  [15:0] delta1_pick_feasible;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_read    <= 1'b0;
      factor_enable    <= 1'b0;
      factor_write     <= 1'b0;
      select_a0_low    <= 6'd0;
      select_a0_high   <= 6'd0;
      select_b0_low    <= 7'd0;
      select_b0_high   <= 7'd0;
      select_a1_low    <= 5'd0;
      select_a1_high   <= 5'd0;
      select_b1_low    <= 5'd0;
      select_b1_high   <= 5'd0;
      lane0_load_a     <= 1'b0;
      lane0_take_loop  <= 1'b0;
      lane0_load_b     <= 1'b0;
      lane1_load_a     <= 1'b0;
      lane1_load_b     <= 1'b0;
      lane0_mode       <= MODE_NONE;
      lane1_mode       <= MODE_NONE;
      subtract_enable  <= 1'b0;
      result_enable    <= 1'b0;
      rsqrt_start      <= 1'b0;
      hold_load        <= 1'b0;
      init0_select[0]  <= INIT_NONE;
      init1_select[0]  <= INIT_NONE;
      read_dest[0]     <= DEST_NONE;
      b_fetch[0]       <= 1'b0;
      divide_start     <= 1'b0;
      divide_compare   <= 1'b0;
      delta_load       <= 1'b0;
      feasible_store0  <= 1'b0;
      feasible_store1  <= 1'b0;
      entry_store      <= 1'b0;
      forward_store    <= 1'b0;
      solution_store   <= 1'b0;
      rsqrt_store      <= 1'b0;
      output_clear     <= 1'b0;
      output_write     <= 1'b0;
      solved_write     <= 1'b0;
      best_clear       <= 1'b0;
    end else begin
      template_read    <= next_template_read;
      factor_enable    <= next_factor_enable;
      factor_write     <= next_factor_write;
      select_a0_low    <= next_a0[5:0];
      select_a0_high   <= next_a0[5:0];
      select_b0_low    <= next_b0;
      select_b0_high   <= next_b0;
      select_a1_low    <= next_a1;
      select_a1_high   <= next_a1;
      select_b1_low    <= next_b1;
      select_b1_high   <= next_b1;
      lane0_load_a     <= |next_a0;
      lane0_take_loop  <= |next_a0[7:6];
      lane0_load_b     <= |next_b0;
      lane1_load_a     <= |next_a1;
      lane1_load_b     <= |next_b1;
      lane0_mode       <= next_mode0;
      lane1_mode       <= next_mode1;
      subtract_enable  <= next_subtract_enable;
      result_enable    <= next_result_enable;
      rsqrt_start      <= next_rsqrt_start;
      hold_load        <= rsqrt_start;
      init0_select[0]  <= next_init0;
      init1_select[0]  <= next_init1;
      read_dest[0]     <= next_dest;
      b_fetch[0]       <= next_b_fetch;
      divide_start     <= next_divide_start;
      divide_compare   <= next_divide_compare;
      delta_load       <= next_delta_load;
      feasible_store0  <= next_feasible_store0;
      feasible_store1  <= next_feasible_store1;
      entry_store      <= next_entry_store;
      forward_store    <= next_forward_store;
      solution_store   <= next_solution_store;
      rsqrt_store      <= next_rsqrt_store;
      output_clear     <= next_output_clear;
      output_write     <= next_output_write;
      solved_write     <= solution_store;
      best_clear       <= next_best_clear;
    end
  end

  always @(posedge clk) begin
    template_addr        <= next_template_addr;
    factor_addr          <= next_factor_addr;
    factor_lane          <= next_factor_lane;
    factor_position      <= next_factor_position;
    entry1_pick_low       <= 16'd1 << next_entry1_position;
    entry1_pick_high      <= 16'd1 << next_entry1_position;
    solution_pick_low     <= 16'd1 << next_solution_slot;
    solution_pick_high    <= 16'd1 << next_solution_slot;
    gradient_pick_low     <= 16'd1 << next_gradient_slot;
    gradient_pick_high    <= 16'd1 << next_gradient_slot;
    mantissa_pick_low     <= 16'd1 << next_mantissa_slot;
    mantissa_pick_high    <= 16'd1 << next_mantissa_slot;
    forward_pick_low      <= 16'd1 << next_forward_slot;
    forward_pick_high     <= 16'd1 << next_forward_slot;
    buffer_pick_low       <= 32'd1 << {next_buffer_bank, next_buffer_position};
    buffer_pick_high      <= 32'd1 << {next_buffer_bank, next_buffer_position};
    coefficient_pick_low  <= 32'd1 << {next_coefficient_bank, next_coefficient_position};
    coefficient_pick_high <= 32'd1 << {next_coefficient_bank, next_coefficient_position};
    subtract_product     <= next_subtract_product;
    subtract_from_init   <= next_subtract_from_init;
    shift_value          <= next_shift_from_rsqrt ? rsqrt_shift : shift[next_shift_slot];
    init0_index[0]       <= next_init0_at;
    init1_index[0]       <= next_init1_at;
    read_word[0]         <= next_word;
    read_position[0]     <= next_read_position;
    compare_candidate    <= candidate;
    compare_second       <= candidate_second;
    compare_pair         <= candidate_pair;
    compare_first        <= divide_first;
    delta1_pick_solution <= 16'd1 << next_delta1_slot;
    delta1_pick_feasible <= 16'd1 << next_delta1_slot;
    feasible_zero0       <= next_feasible_zero0;
    feasible_zero1       <= next_feasible_zero1;
    feasible_select0     <= 16'd1 << next_feasible_slot0;
    feasible_select1     <= 16'd1 << next_feasible_slot1;
    store_select         <= 16'd1 << next_store_slot;
    position_select      <= 16'd1 << next_store_position;
    target_select        <= 16'd1 << next_target_slot;
    feasible_pick        <= 16'd1 << next_feasible_slot;
    output_target        <= 16'd1 << (solution_store ? solved_column : next_output_column);
    solved_column        <= next_solved_column;
  end

  // Accumulator initial values and factor read targets, two cycles behind
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init0_select[1] <= INIT_NONE;
      init0_select[2] <= INIT_NONE;
      init1_select[1] <= INIT_NONE;
      init1_select[2] <= INIT_NONE;
      read_dest[1]    <= DEST_NONE;
      read_dest[2]    <= DEST_NONE;
      b_fetch[1]      <= 1'b0;
      b_fetch[2]      <= 1'b0;
    end else begin
      init0_select[1] <= init0_select[0];
      init0_select[2] <= init0_select[1];
      init1_select[1] <= init1_select[0];
      init1_select[2] <= init1_select[1];
      read_dest[1]    <= read_dest[0];
      read_dest[2]    <= read_dest[1];
      b_fetch[1]      <= b_fetch[0];
      b_fetch[2]      <= b_fetch[1];
    end
  end

  always @(posedge clk) begin
    init0_index[1]   <= init0_index[0];
    init0_index[2]   <= init0_index[1];
    init1_index[1]   <= init1_index[0];
    init1_index[2]   <= init1_index[1];
    read_word[1]     <= read_word[0];
    read_word[2]     <= read_word[1];
    read_position[1] <= read_position[0];
    read_position[2] <= read_position[1];
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Register file reads, a byte of each through its own select copy
  integer     source;

  reg  [15:0] entry1_value;
  reg  [15:0] solution_value;
  reg  [15:0] gradient_value;
  reg  [15:0] mantissa_value;
  reg  [15:0] forward_value;
  reg  [15:0] buffer_value;
  reg  [15:0] coefficient_value;

  always @* begin
    entry1_value      = 16'd0;
    solution_value    = 16'd0;
    gradient_value    = 16'd0;
    mantissa_value    = 16'd0;
    forward_value     = 16'd0;
    buffer_value      = 16'd0;
    coefficient_value = 16'd0;
    for (source = 0; source < 16; source = source + 1) begin
      entry1_value[7:0]      = entry1_value[7:0]      | ({8{entry1_pick_low[source]}} & entry[source][7:0]);
      entry1_value[15:8]     = entry1_value[15:8]     | ({8{entry1_pick_high[source]}} & entry[source][15:8]);
      solution_value[7:0]    = solution_value[7:0]    | ({8{solution_pick_low[source]}} & solution[source][7:0]);
      solution_value[15:8]   = solution_value[15:8]   | ({8{solution_pick_high[source]}} & solution[source][15:8]);
      gradient_value[7:0]    = gradient_value[7:0]    | ({8{gradient_pick_low[source]}} & solution[source][7:0]);
      gradient_value[15:8]   = gradient_value[15:8]   | ({8{gradient_pick_high[source]}} & solution[source][15:8]);
      mantissa_value[7:0]    = mantissa_value[7:0]    | ({8{mantissa_pick_low[source]}} & mantissa[source][7:0]);
      mantissa_value[15:8]   = mantissa_value[15:8]   | ({8{mantissa_pick_high[source]}} & {2'b01, mantissa[source][13:8]});
      forward_value[7:0]     = forward_value[7:0]     | ({8{forward_pick_low[source]}} & forward[source][7:0]);
      forward_value[15:8]    = forward_value[15:8]    | ({8{forward_pick_high[source]}} & forward[source][15:8]);
      buffer_value[7:0]      = buffer_value[7:0]      | ({8{buffer_pick_low[source]}} & buffer0[source][7:0]) |
                               ({8{buffer_pick_low[source + 16]}} & buffer1[source][7:0]);
      buffer_value[15:8]     = buffer_value[15:8]     | ({8{buffer_pick_high[source]}} & buffer0[source][15:8]) |
                               ({8{buffer_pick_high[source + 16]}} & buffer1[source][15:8]);
      coefficient_value[7:0] = coefficient_value[7:0] | ({8{coefficient_pick_low[source]}} & buffer0[source][7:0]) |
                               ({8{coefficient_pick_low[source + 16]}} & buffer1[source][7:0]);
      coefficient_value[15:8] = coefficient_value[15:8] | ({8{coefficient_pick_high[source]}} & buffer0[source][15:8]) |
                                ({8{coefficient_pick_high[source + 16]}} & buffer1[source][15:8]);
    end
  end

  // Operand selects into the lanes' operand registers, a byte at a time.
  // The loop's own sources reach lane 0's operand register past this select.
  function [7:0] pick;
    input [6:0] select;
    input [7:0] first;
    input [7:0] second;
    input [7:0] third;
    input [7:0] fourth;
    input [7:0] fifth;
    input [7:0] sixth;
    input [7:0] seventh;
    begin
      pick = ({8{select[0]}} & first) | ({8{select[1]}} & second) | ({8{select[2]}} & third) |
             ({8{select[3]}} & fourth) | ({8{select[4]}} & fifth) | ({8{select[5]}} & sixth) |
             ({8{select[6]}} & seventh);
    end
  endfunction

  always @* begin
    lane0_a[7:0]  = pick({1'b0, select_a0_low}, template_rdata[7:0], result[7:0], forward_hold[7:0],
                         forward_value[7:0], step_size[7:0], template_rdata[23:16], 8'd0);
    lane0_a[15:8] = pick({1'b0, select_a0_high}, template_rdata[15:8], result[15:8], forward_hold[15:8],
                         forward_value[15:8], {1'b0, step_size[14:8]}, template_rdata[31:24], 8'd0);
    lane0_b[7:0]  = pick(select_b0_low, solution_value[7:0], coefficient_value[7:0], mantissa_value[7:0],
                         result[7:0], rsqrt_mantissa[7:0], delta0[7:0], gradient_value[7:0]);
    lane0_b[15:8] = pick(select_b0_high, solution_value[15:8], coefficient_value[15:8], mantissa_value[15:8],
                         result[15:8], rsqrt_mantissa[15:8], delta0[15:8], gradient_value[15:8]);
    lane1_a[7:0]  = pick({2'd0, select_a1_low}, template_rdata[23:16], buffer_value[7:0], entry1_value[7:0],
                         step_size[7:0], template_rdata[7:0], 8'd0, 8'd0);
    lane1_a[15:8] = pick({2'd0, select_a1_high}, template_rdata[31:24], buffer_value[15:8], entry1_value[15:8],
                         {1'b0, step_size[14:8]}, template_rdata[15:8], 8'd0, 8'd0);
    lane1_b[7:0]  = pick({2'd0, select_b1_low}, solution_value[7:0], entry1_value[7:0], forward_value[7:0],
                         delta1[7:0], gradient_value[7:0], 8'd0, 8'd0);
    lane1_b[15:8] = pick({2'd0, select_b1_high}, solution_value[15:8], entry1_value[15:8], forward_value[15:8],
                         delta1[15:8], gradient_value[15:8], 8'd0, 8'd0);
  end

  assign result_shift = shift_value;
  assign factor_wdata = {4{entry[factor_position]}};
  assign factor_wmask = {{16{factor_lane == 2'd3}}, {16{factor_lane == 2'd2}}, {16{factor_lane == 2'd1}}, {16{factor_lane == 2'd0}}};

  // z' difference of a row, kept for its multiply by the new reciprocal
  always @(posedge clk) begin
    if (hold_load) begin
      forward_hold <= difference;
    end
  end

  // ==========================================================================
  // Accumulator initial values
  // ==========================================================================

  // b pairs arrive from the factor memory when they are used, except the
  // new column's b, which is fetched once a row and held
  reg  [35:0] b_held;

  always @(posedge clk) begin
    if (b_fetch[2]) begin
      b_held <= factor_rdata[35:0];
    end
  end

  wire [35:0] b_row     = b_fetch[2] ? factor_rdata[35:0] : b_held;
  wire [17:0] b_low     = factor_rdata[17:0];
  wire [17:0] b_high    = factor_rdata[35:18];
  wire [17:0] b_single  = init1_index[2][0] ? b_row[35:18] : b_row[17:0];
  wire [15:0] gram_low  = init0_index[2][0] ? template_rdata[31:16] : template_rdata[15:0];
  wire [15:0] gram_high = init1_index[2][0] ? template_rdata[31:16] : template_rdata[15:0];

  always @* begin
    case (init0_select[2])
      INIT_DIAGONAL: lane0_init = widen16(gram_low);
      INIT_FEASIBLE: lane0_init = {10'd0, feasible[init0_index[2]], 15'd0};
      default:       lane0_init = 40'd0;
    endcase
    case (init1_select[2])
      INIT_GRAM:     lane1_init = widen16(gram_high) | ROUND_BIAS;
      INIT_B_ROUND:  lane1_init = widen(b_single) | ROUND_BIAS;
      INIT_FORWARD:  lane1_init = widen16(forward[init1_index[2]]) | ROUND_BIAS;
      INIT_FEASIBLE: lane1_init = {10'd0, feasible[init1_index[2]], 15'd0};
      default:       lane1_init = 40'd0;
    endcase
  end

  // ==========================================================================
  // Factor read data into a buffer, and the entries of the new row
  // ==========================================================================

  wire [15:0] read_lane = factor_rdata[16 * read_word[2] +: 16];

  always @(posedge clk) begin
    case (read_dest[2])
      DEST_BUFFER0: begin
        for (index = 0; index < 4; index = index + 1) begin
          buffer0[{read_word[2], 2'b00} + index] <= factor_rdata[16 * index +: 16];
        end
      end
      DEST_BUFFER1: begin
        for (index = 0; index < 4; index = index + 1) begin
          buffer1[{read_word[2], 2'b00} + index] <= factor_rdata[16 * index +: 16];
        end
      end
      DEST_SINGLE0: begin
        buffer0[read_position[2]] <= read_lane;
      end
      DEST_SINGLE1: begin
        buffer1[read_position[2]] <= read_lane;
      end
      default: begin
      end
    endcase
  end

  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (entry_store && position_select[index]) begin
        entry[index] <= result_next;
      end
    end
  end

  // ==========================================================================
  // Gradient pipeline and column choice
  // ==========================================================================

  // The last term of a column leaves the bank's adder six cycles after its
  // choice and is kept. b is added in the next cycle, from the pair read
  // four cycles after the choice, and the pair is compared in the cycle
  // after, with a half that did not end there left out.
  reg  [34:0] last_low;
  reg  [34:0] last_high;
  reg  [39:0] value_low;
  reg  [39:0] value_high;
  reg         valid_low;
  reg         valid_high;
  wire [39:0] with_b_low;
  wire [39:0] with_b_high;
  wire  [1:0] with_b_carry;
  wire        pair_stage = final_token[8];
  wire  [2:0] pair_index = term_pair[8];

  always @(posedge clk) begin
    if (final_token[6]) begin
      last_low  <= bank_low_total;
      last_high <= bank_high_total;
    end
  end

  fit_engine_add #(
    .WIDTH (40),
    .BLOCK (8),
    .FIRST (4)
  ) u_with_b_low (
    .x         ({{5{last_low[34]}}, last_low}),
    .y         (widen(b_low)),
    .carry_in  (1'b0),
    .sum       (with_b_low),
    .carry_out (with_b_carry[0])
  );

  fit_engine_add #(
    .WIDTH (40),
    .BLOCK (8),
    .FIRST (4)
  ) u_with_b_high (
    .x         ({{5{last_high[34]}}, last_high}),
    .y         (widen(b_high)),
    .carry_in  (1'b0),
    .sum       (with_b_high),
    .carry_out (with_b_carry[1])
  );

  always @(posedge clk) begin
    if (final_token[7]) begin
      value_low  <= with_b_low;
      value_high <= with_b_high;
      valid_low  <= low_final[7];
      valid_high <= high_final[7];
    end
  end

  wire        high_wins       = valid_high && (!valid_low || $signed(value_high) > $signed(value_low));
  wire        low_qualifies   = ($signed(value_low) > 0) && ($signed(value_low) >= $signed(threshold));
  wire        high_qualifies  = ($signed(value_high) > 0) && ($signed(value_high) >= $signed(threshold));
  wire        pair_better     = pair_ready && pair_valid && (!best_valid || $signed(pair_value) > $signed(best_value));

  // With no active column the choice is the correlator's largest b
  wire [39:0] empty_value     = widen(window_best);
  wire        empty_qualifies = ($signed(empty_value) > 0) && ($signed(empty_value) >= $signed(threshold));
  wire        empty_choice    = (phase == PHASE_GRADIENT) && (active == 5'd0) && (count == 10'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      pair_ready <= pair_stage;
      if (empty_choice) begin
        best_valid <= 1'b1;
      end else if (best_clear) begin
        best_valid <= 1'b0;
      end else if (pair_better) begin
        best_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (pair_stage) begin
      pair_value     <= high_wins ? value_high : value_low;
      pair_column    <= {pair_index, high_wins};
      pair_valid     <= valid_low | valid_high;
      pair_qualifies <= high_wins ? high_qualifies : low_qualifies;
    end
    if (empty_choice) begin
      best_value     <= empty_value;
      best_column    <= window_best_column;
      best_qualifies <= empty_qualifies;
    end else if (pair_better) begin
      best_value     <= pair_value;
      best_column    <= pair_column;
      best_qualifies <= pair_qualifies;
    end
  end

  wire qualifies = best_valid && best_qualifies;

  // ==========================================================================
  // Phase lengths
  // ==========================================================================

  // With no column or with every column active there is no term, else the
  // choice is made three cycles after the compare of the last pair
  wire        zero_or_full = (active == 5'd0) || (active == 5'd16);
  wire        chosen       = (phase == PHASE_GRADIENT) && (zero_or_full ? (count == 10'd1) : last_token[10]);
  wire  [9:0] row_end      = pivot_time + RSQRT_CYCLES + 10'd3;
  wire  [4:0] next_active  = active - 5'd1;
  wire  [4:0] next_changes = changes + 5'd1;
  wire        fit_ends     = chosen && !qualifies;

  assign finishing = ((phase == PHASE_OUTPUT) && (count == {5'd0, active} + 10'd1)) || fit_ends;

  function [3:0] row_period;
    input [3:0] row_index;
    begin
      row_period = (row_index > 4'd7) ? row_index - 4'd1 : 4'd6;
    end
  endfunction

  function [3:0] solve_period;
    input [4:0] columns;
    begin
      solve_period = (columns > 5'd7) ? columns[3:0] - 4'd1 : 4'd6;
    end
  endfunction

  // Cycles that a refactor row waits after its pivot before it hands over,
  // so that the next row's last loop row finds the reciprocal of this row in
  // its subtraction stage, 6n - 2 cycles into the next row n
  function [9:0] reciprocal_wait;
    input [3:0] next_index;
    reg   [9:0] needed;
    begin
      needed          = 10'd6 * {6'd0, next_index} - 10'd3;
      reciprocal_wait = (RSQRT_CYCLES > needed) ? RSQRT_CYCLES - needed : 10'd0;
    end
  endfunction

  // ==========================================================================
  // Sequencer events
  // ==========================================================================

  // Every event that moves the sequencer to another phase is decoded in the
  // cycle before it and registered. The registers that an event loads are
  // split by their enable, and each enable is registered as well, so that
  // every local clock gate of the sequencer takes its enable from a register.
  wire        refactor_more = refactor && ({1'b0, row} + 5'd1 < active);
  wire        limit_now     = (changes == limit_value);
  wire        update_limit  = (next_changes == limit_value);
  wire        drop_row      = ({1'b0, drop} < next_active);
  wire        row_leaving   = handover_event || row_end_event;
  wire        handover_due  = overlap && (count + 10'd1 == handover_time);

  // A choice follows in the next cycle from the count, or from the last
  // token one stage short of its end, also when the solve ends now and the
  // fit goes on to the gradient
  wire        chosen_ahead  = ((phase == PHASE_GRADIENT) && !chosen &&
                               (zero_or_full ? (count == 10'd0) : last_token[9])) ||
                              (solve_end_event && solve_goes_on && !zero_or_full && last_token[9]);

  // The choice qualifies on the best pair as the compare leaves it
  wire        valid_ahead   = empty_choice || (!best_clear && (pair_better || best_valid));
  wire        passes_ahead  = empty_choice ? empty_qualifies :
                              pair_better  ? pair_qualifies  :
                                             best_qualifies;

  // Events of the next cycle
  wire        start_ahead     = (phase == PHASE_IDLE) && start;
  wire        add_ahead       = chosen_ahead && valid_ahead && passes_ahead;
  wire        handover_ahead  = (phase == PHASE_ROW) && !row_leaving && handover_due;
  wire        row_end_ahead   = (phase == PHASE_ROW) && !row_leaving && !handover_due &&
                                (count + 10'd1 == row_end);
  wire        solve_end_ahead = (phase == PHASE_SOLVE) && !solve_end_event && (count + 10'd1 == solve_end);
  wire        update_ahead    = (phase == PHASE_INTERP) && updating && !update_event &&
                                (count == {5'd0, half_active} + 10'd4);

  // The solve ends clean when no active slot holds a negative or zero
  // amplitude. The last element is solved on the edge into the solve's end,
  // so the slot that it is stored into is judged from result_next.
  wire [15:0] stored          = solution_store ? store_select : 16'd0;
  wire        result_negative = result_next[15] || (result_next == 16'sd0);
  wire        clean_ahead     = ((negative_slot & ~stored) == 16'd0) &&
                                !((|(stored & slot_active)) && result_negative);

  // Interpolation entry, next cycle and this one
  wire        interp_idle     = (phase == PHASE_INTERP) && !updating;
  wire        interp_enters   = (solve_end_ahead && !clean_ahead && !limit_now) ||
                                (solve_end_event && !solve_clean && !limit_now);
  wire  [3:0] top_position    = order[active[3:0]];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_event        <= 1'b0;
      handover_event   <= 1'b0;
      row_end_event    <= 1'b0;
      solve_end_event  <= 1'b0;
      solve_clean      <= 1'b0;
      update_event     <= 1'b0;
      period_write     <= 1'b0;
      row_write        <= 1'b0;
      solve_end_write  <= 1'b0;
      active_write     <= 1'b0;
      candidates_write <= 1'b0;
      divide_write     <= 1'b0;
      order_write      <= 16'd0;
      column_write     <= 16'd0;
      feasible_write   <= 16'd0;
    end else begin
      add_event        <= add_ahead;
      handover_event   <= handover_ahead;
      row_end_event    <= row_end_ahead;
      solve_end_event  <= solve_end_ahead;
      solve_clean      <= clean_ahead;
      update_event     <= update_ahead;
      period_write     <= start_ahead || add_ahead || handover_ahead || row_end_ahead ||
                          solve_end_ahead || update_ahead;
      row_write        <= add_ahead || handover_ahead || (row_end_ahead && refactor_more) ||
                          (update_ahead && !update_limit && drop_row);
      solve_end_write  <= (row_end_ahead && !refactor_more) ||
                          (update_ahead && !update_limit && !drop_row);
      active_write     <= start_ahead || add_ahead || update_ahead;
      candidates_write <= interp_enters || (interp_idle && (divide_count == 4'd9) && (candidates != 16'd0));
      divide_write     <= interp_enters || (interp_idle && !((divide_count == 4'd9) && (candidates == 16'd0)));
      for (index = 0; index < 16; index = index + 1) begin
        order_write[index]    <= start_ahead || (update_ahead && ((index >= drop) || (index == 15)));
        column_write[index]   <= add_ahead && (top_position == index);
        feasible_write[index] <= (next_feasible_store0 && (next_feasible_slot0 == index)) ||
                                 (next_feasible_store1 && (next_feasible_slot1 == index)) ||
                                 (solve_end_ahead && clean_ahead && slot_active[index]) ||
                                 (add_ahead && (top_position == index));
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  task enter_row;
    input [3:0] row_index;
    input       refactoring;
    reg   [3:0] row_loop;
    begin
      row_loop  = row_period(row_index);
      phase    <= PHASE_ROW;
      count    <= 10'd0;
      refactor <= refactoring;
      window   <= 5'd1;
      step     <= row_loop - 4'd1;
    end
  endtask

  task enter_solve;
    input [4:0] columns;
    begin
      phase  <= PHASE_SOLVE;
      count  <= 10'd0;
      window <= 5'd0;
      step   <= solve_period(columns) - 4'd4;
    end
  endtask

  task enter;
    input [2:0] next_phase;
    begin
      phase  <= next_phase;
      count  <= 10'd0;
      window <= 5'd0;
      step   <= 4'd0;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase            <= PHASE_IDLE;
      count            <= 10'd0;
      window           <= 5'd0;
      step             <= 4'd0;
      limit_value      <= 5'd16;
      refactor         <= 1'b0;
      tail_pending     <= 1'b0;
      tail_slot        <= 4'd0;
      tail_time        <= 10'd0;
      limit            <= 1'b0;
      done             <= 1'b0;
      fit_cycles       <= 16'd0;
      candidate        <= 4'd0;
      candidate_second <= 4'd0;
      candidate_pair   <= 1'b0;
      divide_first     <= 1'b0;
      updating         <= 1'b0;
    end else begin
      done  <= 1'b0;
      count <= count + 10'd1;
      if (last_step) begin
        step   <= 4'd0;
        window <= window + 5'd1;
      end else begin
        step <= step + 4'd1;
      end
      if (phase != PHASE_IDLE) begin
        fit_cycles <= fit_cycles + 16'd1;
      end
      if (count == tail_time + 10'd3) begin
        tail_pending <= 1'b0;
      end

      case (phase)

        PHASE_IDLE: begin
          count <= 10'd0;
          if (start) begin
            phase      <= PHASE_START;
            fit_cycles <= 16'd0;
          end
        end

        PHASE_START: begin
          limit_value  <= (change_limit == 5'd0) ? 5'd1 : change_limit;
          limit        <= 1'b0;
          refactor     <= 1'b0;
          tail_pending <= 1'b0;
          enter(PHASE_GRADIENT);
        end

        PHASE_GRADIENT: begin
          if (add_event) begin
            enter_row(active[3:0], 1'b0);
          end else if (chosen) begin
            phase <= PHASE_IDLE;
            done  <= 1'b1;
          end
        end

        PHASE_ROW: begin
          if (handover_event) begin
            tail_pending <= 1'b1;
            tail_slot    <= target;
            tail_time    <= RSQRT_CYCLES - 10'd1 - (handover_time - pivot_time);
            enter_row(row + 4'd1, 1'b1);
          end else if (row_end_event) begin
            if (refactor_more) begin
              enter_row(row + 4'd1, 1'b1);
            end else begin
              enter_solve(active);
            end
          end
        end

        PHASE_SOLVE: begin
          if (solve_end_event) begin
            if (solve_clean) begin
              if (limit_now) begin
                limit <= 1'b1;
                enter(PHASE_OUTPUT);
              end else begin
                enter(PHASE_GRADIENT);
              end
            end else if (limit_now) begin
              limit <= 1'b1;
              enter(PHASE_OUTPUT);
            end else begin
              enter(PHASE_INTERP);
              divide_first <= 1'b1;
              updating     <= 1'b0;
            end
          end
        end

        PHASE_INTERP: begin
          if (!updating) begin
            count <= 10'd0;
            if (divide_count == 4'd0) begin
              candidate        <= lowest;
              candidate_second <= second;
              candidate_pair   <= second_valid;
            end
            if (divide_count == 4'd9) begin
              divide_first <= 1'b0;
              if (candidates == 16'd0) begin
                updating <= 1'b1;
              end
            end
          end else if (update_event) begin
            if (update_limit) begin
              limit <= 1'b1;
              enter(PHASE_OUTPUT);
            end else if (drop_row) begin
              enter_row(drop, 1'b1);
            end else begin
              enter_solve(next_active);
            end
          end
        end

        PHASE_OUTPUT: begin
          if (count == {5'd0, active} + 10'd1) begin
            phase <= PHASE_IDLE;
            done  <= 1'b1;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end

      endcase
    end
  end

  // ==========================================================================
  // Registers loaded on sequencer events
  // ==========================================================================

  // The row, solve and period registers take the entry values of the phase
  // that the event enters
  wire        to_row      = add_event || handover_event || (row_end_event && refactor_more) ||
                            (update_event && !update_limit && drop_row);
  wire        to_solve    = (row_end_event && !refactor_more) || (update_event && !update_limit && !drop_row);
  wire  [3:0] entry_row   = add_event    ? active[3:0] :
                            update_event ? drop        :
                                           row + 4'd1;
  wire  [4:0] entry_width = add_event    ? active + 5'd1 :
                            update_event ? next_active   :
                                           active;
  wire  [3:0] entry_loop  = row_period(entry_row);
  wire  [9:0] entry_pivot = (entry_row == 4'd0) ? 10'd4 : entry_loop * entry_row + 10'd5;

  // From seven columns on, the dot product starts a cycle earlier, in the
  // first cycle of the last loop row, so that its last term leaves lane 1
  // by the pivot
  wire  [9:0] entry_dot   = entry_loop * (entry_row - 4'd1) + ((entry_row >= 4'd7) ? 10'd0 : 10'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period <= 4'd6;
    end else if (period_write) begin
      period <= to_row   ? entry_loop :
                to_solve ? solve_period(entry_width) :
                           4'd6;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row           <= 4'd0;
      overlap       <= 1'b0;
      pivot_time    <= 10'd0;
      handover_time <= 10'd0;
      dot_time      <= 10'd0;
      dot_last      <= 10'd0;
    end else if (row_write) begin
      row           <= entry_row;
      overlap       <= !add_event && (entry_row != 4'd0) && ({1'b0, entry_row} + 5'd1 < entry_width) &&
                       (entry_row < 4'd7);
      pivot_time    <= entry_pivot;
      handover_time <= entry_pivot + reciprocal_wait(entry_row + 4'd1);
      dot_time      <= entry_dot;
      dot_last      <= entry_dot + ((entry_row > entry_loop) ? entry_row : entry_loop);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_end <= 10'd0;
    end else if (solve_end_write) begin
      solve_end <= (entry_width == 5'd0) ? 10'd1 :
                   (entry_width == 5'd1) ? 10'd5 :
                                           solve_period(entry_width) * (entry_width - 5'd2) + 10'd11;
    end
  end

  // Active set, loaded at the start, at an add and at a drop
  wire [15:0] add_bit   = 16'd1 << best_column;
  wire [15:0] drop_bit  = 16'd1 << column[order[drop]];
  wire [15:0] add_slot  = 16'd1 << top_position;
  wire [15:0] drop_slot = 16'd1 << order[drop];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 5'd0;
      changes     <= 5'd0;
      used        <= 16'd0;
      slot_active <= 16'd0;
    end else if (active_write) begin
      if (phase == PHASE_START) begin
        active      <= 5'd0;
        changes     <= 5'd0;
        used        <= 16'd0;
        slot_active <= 16'd0;
      end else if (add_event) begin
        active      <= active + 5'd1;
        changes     <= next_changes;
        used        <= used | add_bit;
        slot_active <= slot_active | add_slot;
      end else begin
        active      <= next_active;
        changes     <= next_changes;
        used        <= used & ~drop_bit;
        slot_active <= slot_active & ~drop_slot;
      end
    end
  end

  // A drop closes the gap in the order and puts the dropped slot last
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (index = 0; index < 16; index = index + 1) begin
        order[index] <= index[3:0];
      end
    end else begin
      for (index = 0; index < 15; index = index + 1) begin
        if (order_write[index]) begin
          order[index] <= (phase == PHASE_START) ? index[3:0] : order[index + 1];
        end
      end
      if (order_write[15]) begin
        order[15] <= (phase == PHASE_START) ? 4'd15 : order[drop];
      end
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (column_write[index]) begin
        column[index] <= best_column;
      end
    end
  end

  // Candidates of the step, taken two at a time
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidates <= 16'd0;
    end else if (candidates_write) begin
      candidates <= solve_end_event ? negative : (remaining & ~(16'd1 << second));
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= 4'd0;
    end else if (divide_write) begin
      divide_count <= (solve_end_event || (divide_count == 4'd9)) ? 4'd0 : divide_count + 4'd1;
    end
  end

  // ==========================================================================
  // Gradient term choice, one cycle ahead
  // ==========================================================================

  // A term of z(i) is chosen from the cycle before the result stage of z(i)
  // is decoded, so that its operand select falls in the cycle after that
  // result stage, when the solution registers hold z(i). The condition is
  // formed from the next cycle's run flag, term index, phase, count, window
  // and step and registered, so that the gate of the term position takes its
  // enable from registers a few gates away. It is never met in the first
  // cycle of a solve, where the window is 0.
  wire        position_done = word_done && !after_exists;
  wire        run_ahead     = !issue_abort && (solve_start ? !zero_or_full :
                                               (position_done && (issue_position == 4'd0)) ? 1'b0 : issue_run);
  wire  [4:0] index_ahead   = solve_start ? 5'd0 :
                              (position_done && (issue_position != 4'd0)) ? issue_index + 5'd1 : issue_index;
  wire  [4:0] window_ahead  = last_step ? window + 5'd1 : window;
  wire  [3:0] step_ahead    = last_step ? 4'd0 : step + 4'd1;
  wire        solve_stays   = solving && !solve_end_event;
  wire        gradient_next = ((phase == PHASE_GRADIENT) && !chosen) || (phase == PHASE_START) ||
                              (solve_end_event && solve_goes_on);
  wire        term_due      = (index_ahead == 5'd0) ? (count >= 10'd1) :
                              ((window_ahead > index_ahead) ||
                               ((window_ahead == index_ahead) && (step_ahead >= 4'd4)));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_start <= 1'b0;
      issue_ready <= 1'b0;
    end else begin
      solve_start <= to_solve;
      issue_ready <= run_ahead && (gradient_next || (solve_stays && term_due));
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================

  // Threshold in accumulator units
  always @(posedge clk) begin
    if (phase == PHASE_START) begin
      threshold <= {24'd0, min_gradient} << (5'd8 + {1'b0, scale});
    end
  end

  // Reciprocals, z', solutions and amplitudes by slot
  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (rsqrt_store && target_select[index]) begin
        mantissa[index] <= rsqrt_mantissa[13:0];
        shift[index]    <= rsqrt_shift;
      end
      if (forward_store && target_select[index]) begin
        forward[index] <= result_next;
      end
      if (solution_store && store_select[index]) begin
        solution[index] <= result_next;
      end
    end
  end

  // Feasible amplitudes: cleared for a new column, x of a clean solve, and
  // the step's update
  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (feasible_write[index]) begin
        if (feasible_store1 && feasible_select1[index]) begin
          feasible[index] <= feasible_zero1 ? 15'd0 : clamp_step(lane1_accumulator);
        end else if (feasible_store0 && feasible_select0[index]) begin
          feasible[index] <= feasible_zero0 ? 15'd0 : clamp_step(lane0_accumulator);
        end else if (solve_end_event) begin
          feasible[index] <= solution[index][14:0];
        end else begin
          feasible[index] <= 15'd0;
        end
      end
    end
  end

  function [14:0] clamp_step;
    input [39:0] total;
    begin
      if (total[39]) begin
        clamp_step = 15'd0;
      end else if (|total[38:30]) begin
        clamp_step = 15'h7FFF;
      end else begin
        clamp_step = total[29:15];
      end
    end
  endfunction

  // ==========================================================================
  // Interpolation step
  // ==========================================================================

  // The second divider reads its candidate through the update's second port
  reg  [14:0] feasible_value;
  reg  [15:0] delta1_solution;
  reg  [14:0] delta1_feasible;

  always @* begin
    feasible_value  = 15'd0;
    delta1_solution = 16'd0;
    delta1_feasible = 15'd0;
    for (source = 0; source < 16; source = source + 1) begin
      feasible_value  = feasible_value  | ({15{feasible_pick[source]}} & feasible[source]);
      delta1_solution = delta1_solution | ({16{delta1_pick_solution[source]}} & solution[source]);
      delta1_feasible = delta1_feasible | ({15{delta1_pick_feasible[source]}} & feasible[source]);
    end
  end

  fit_engine_divide u_divide (
    .clk         (clk),
    .start       (divide_start),
    .feasible    (feasible_value),
    .solution    (solution_value),
    .quotient    (divide_quotient)
  );

  fit_engine_divide u_divide_second (
    .clk         (clk),
    .start       (divide_start),
    .feasible    (delta1_feasible),
    .solution    (delta1_solution),
    .quotient    (second_quotient)
  );

  // Smallest step and the column it drops, the lower position on a tie
  wire        take_first  = compare_first || (divide_quotient[14:0] < step_size);
  wire [14:0] first_step  = take_first ? divide_quotient[14:0] : step_size;
  wire        take_second = compare_pair && (second_quotient[14:0] < first_step);

  // The column to drop is written in the cycle after the compare, from
  // registers, so that its gate takes a registered enable. Nothing reads it
  // before the fifth cycle of the update.
  reg       drop_write;
  reg [3:0] drop_choice;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_write <= 1'b0;
    end else begin
      drop_write <= divide_compare && (take_first || take_second);
    end
  end

  always @(posedge clk) begin
    if (divide_compare) begin
      step_size   <= take_second ? second_quotient[14:0] : first_step;
      drop_choice <= take_second ? compare_second : compare_candidate;
    end
    if (drop_write) begin
      drop <= drop_choice;
    end
  end

  // Differences for the step update
  wire [16:0] difference0;
  wire [16:0] difference1;
  wire  [1:0] difference_carry;

  fit_engine_add #(
    .WIDTH (17),
    .BLOCK (6),
    .FIRST (5)
  ) u_difference0 (
    .x         ({solution_value[15], solution_value}),
    .y         (~{2'b00, feasible_value}),
    .carry_in  (1'b1),
    .sum       (difference0),
    .carry_out (difference_carry[0])
  );

  fit_engine_add #(
    .WIDTH (17),
    .BLOCK (6),
    .FIRST (5)
  ) u_difference1 (
    .x         ({delta1_solution[15], delta1_solution}),
    .y         (~{2'b00, delta1_feasible}),
    .carry_in  (1'b1),
    .sum       (difference1),
    .carry_out (difference_carry[1])
  );

  always @(posedge clk) begin
    if (delta_load) begin
      delta0 <= saturate17(difference0);
      delta1 <= saturate17(difference1);
    end
  end

  // ==========================================================================
  // Amplitudes in 1/16 count
  // ==========================================================================

  // Written from x after the change limit, and from each z as it is solved,
  // which is x when the solve finds no negative amplitude
  function [19:0] to_amplitude;
    input [14:0] value;
    begin
      if (scale <= 4'd4) begin
        to_amplitude = {5'd0, value} << (3'd4 - scale[2:0]);
      end else begin
        to_amplitude = {5'd0, value} >> (scale - 4'd4);
      end
    end
  endfunction

  wire        output_any     = output_write | solved_write;
  wire [19:0] output_shifted = to_amplitude(solved_write ? result[14:0] : feasible_value);
  wire        output_clip    = |output_shifted[19:16];

  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (output_clear) begin
        amplitude[16 * index +: 16] <= 16'd0;
      end else if (output_any && output_target[index]) begin
        amplitude[16 * index +: 16] <= output_clip ? 16'hFFFF : output_shifted[15:0];
      end
    end
  end

  always @(posedge clk) begin
    if (output_clear) begin
      saturated <= window_saturated;
    end else if (output_any && output_clip) begin
      saturated <= 1'b1;
    end
  end

endmodule
