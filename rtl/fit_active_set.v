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
  input  wire        [15:0] min_gradient,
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
  output wire        [15:0] lane0_a,
  output wire        [15:0] lane0_b,
  output reg          [2:0] lane0_mode,
  output reg         [39:0] lane0_init,
  input  wire signed [39:0] lane0_accumulator,
  output wire        [15:0] lane1_a,
  output wire        [15:0] lane1_b,
  output reg          [2:0] lane1_mode,
  output reg         [39:0] lane1_init,
  input  wire signed [39:0] lane1_accumulator,

  // Loop stages
  output reg                subtract_enable,
  output reg                subtract_product,
  output reg                result_enable,
  output wire         [4:0] result_shift,
  input  wire signed [15:0] difference,
  input  wire signed [15:0] result,
  input  wire signed [15:0] result_next,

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
  localparam INIT_B         = 3'd5;
  localparam INIT_FEASIBLE  = 3'd6;

  localparam DEST_NONE      = 2'd0;
  localparam DEST_ROW       = 2'd1;
  localparam DEST_BUFFER0   = 2'd2;
  localparam DEST_BUFFER1   = 2'd3;

  // Operand sources, one-hot
  localparam A0_TEMPLATE    = 6'b000001;
  localparam A0_RESULT      = 6'b000010;
  localparam A0_DIFFERENCE  = 6'b000100;
  localparam A0_ENTRY       = 6'b001000;
  localparam A0_FORWARD     = 6'b010000;
  localparam A0_STEP        = 6'b100000;

  localparam B0_SOLUTION    = 7'b0000001;
  localparam B0_COEFFICIENT = 7'b0000010;
  localparam B0_MANTISSA    = 7'b0000100;
  localparam B0_ENTRY       = 7'b0001000;
  localparam B0_RESULT      = 7'b0010000;
  localparam B0_RSQRT       = 7'b0100000;
  localparam B0_DELTA       = 7'b1000000;

  localparam A1_TEMPLATE    = 4'b0001;
  localparam A1_BUFFER      = 4'b0010;
  localparam A1_ENTRY       = 4'b0100;
  localparam A1_STEP        = 4'b1000;

  localparam B1_SOLUTION    = 4'b0001;
  localparam B1_ENTRY       = 4'b0010;
  localparam B1_FORWARD     = 4'b0100;
  localparam B1_DELTA       = 4'b1000;

  localparam ROUND_BIAS     = 40'd2048;

  // ==========================================================================
  // Sequencer state
  // ==========================================================================

  reg   [2:0] phase;
  reg   [9:0] count;
  reg   [3:0] window;
  reg   [2:0] step;
  reg   [3:0] active;
  reg   [3:0] changes;
  reg   [2:0] row;
  reg   [2:0] first;
  reg         refactor;
  reg   [9:0] pivot_time;
  reg   [9:0] dot_time;

  reg   [2:0] order      [0:7];
  reg   [3:0] column     [0:7];
  reg   [7:0] slot_active;
  reg  [15:0] used;

  reg   [2:0] gradient_pair;
  reg   [2:0] gradient_term;
  reg   [2:0] pair_delay   [0:4];
  reg   [2:0] term_delay   [0:1];
  reg   [4:0] last_delay;

  reg   [7:0] candidates;
  reg   [3:0] divide_count;
  reg   [2:0] candidate;
  reg         divide_first;
  reg         updating;

  // ==========================================================================
  // Fit data by slot
  // ==========================================================================

  reg  [15:0] entry      [0:7];
  reg  [15:0] forward    [0:7];
  reg  [15:0] solution   [0:7];
  reg  [14:0] feasible   [0:7];
  reg  [13:0] mantissa   [0:7];
  reg   [4:0] shift      [0:7];
  reg  [15:0] buffer0    [0:7];
  reg  [15:0] buffer1    [0:7];
  reg  [15:0] coefficient;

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
  reg   [2:0] drop;
  reg  [15:0] delta0;
  reg  [15:0] delta1;

  wire [15:0] divide_quotient;

  integer index;

  assign running   = (phase != PHASE_IDLE);
  assign finishing = (phase == PHASE_OUTPUT) && (count == {6'd0, active} + 10'd1);

  // ==========================================================================
  // Derived control values
  // ==========================================================================

  wire  [2:0] target        = order[row];
  wire  [3:0] target_column = column[target];
  wire  [3:0] loop_row      = window - 4'd2;
  wire  [3:0] next_row      = window - 4'd1;
  wire  [3:0] done_row      = window - 4'd3;
  wire  [2:0] loop_slot     = order[loop_row[2:0]];
  wire  [2:0] done_slot     = order[done_row[2:0]];
  wire  [3:0] next_terms    = (next_row == {1'b0, first}) ? {1'b0, first} : next_row - 4'd1;
  wire  [3:0] last_row      = {1'b0, row} - 4'd1;

  wire  [2:0] top_slot      = order[active[2:0] - 3'd1];
  wire  [3:0] solve_index   = active - 4'd1 - window;
  wire  [2:0] solve_slot    = order[solve_index[2:0]];

  wire  [3:0] half_active   = (active + 4'd1) >> 1;
  wire  [1:0] update_pair   = count[1:0];

  // Dot product terms: after the preloaded squares, or behind the last loop row
  wire  [9:0] dot_last      = dot_time + ((row == 3'd7) ? 10'd7 : 10'd6);
  wire        dot_early     = (count >= 10'd4) && (count < 10'd4 + {7'd0, row});
  wire        dot_late      = (count > dot_time) && (count < dot_time + {7'd0, row});
  wire        dot_active    = (phase == PHASE_ROW) && (row != 3'd0) &&
                              ((row == first) ? dot_early : (dot_late || count == dot_last));
  wire  [3:0] dot_index     = (row == first) ? (count[3:0] - 4'd4) :
                              (count == dot_last) ? last_row : (count[3:0] - dot_time[3:0] - 4'd1);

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

  // Negative amplitudes of the solve, by slot and then by logical index
  reg   [7:0] negative_slot;
  reg   [7:0] negative;
  always @* begin
    for (index = 0; index < 8; index = index + 1) begin
      negative_slot[index] = slot_active[index] && (solution[index][15] || (solution[index] == 16'd0));
    end
    for (index = 0; index < 8; index = index + 1) begin
      negative[index] = negative_slot[order[index]] && (index < active);
    end
  end

  // Lowest remaining candidate
  reg   [2:0] lowest;
  always @* begin
    lowest = 3'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (candidates[index]) begin
        lowest = index[2:0];
      end
    end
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
  reg   [2:0] next_factor_slot;
  reg   [5:0] next_a0;
  reg   [6:0] next_b0;
  reg   [3:0] next_a1;
  reg   [3:0] next_b1;
  reg   [2:0] next_mode0;
  reg   [2:0] next_mode1;
  reg   [2:0] next_entry0_slot;
  reg   [2:0] next_entry1_slot;
  reg   [2:0] next_solution_slot;
  reg   [2:0] next_mantissa_slot;
  reg   [2:0] next_forward_slot;
  reg         next_buffer_bank;
  reg   [2:0] next_buffer_slot;
  reg         next_subtract_enable;
  reg         next_subtract_product;
  reg         next_result_enable;
  reg         next_shift_from_rsqrt;
  reg   [2:0] next_shift_slot;
  reg         next_rsqrt_start;
  reg   [2:0] next_init0;
  reg   [3:0] next_init0_at;
  reg   [2:0] next_init1;
  reg   [3:0] next_init1_at;
  reg   [1:0] next_dest;
  reg         next_word;
  reg         next_coefficient_load;
  reg         next_coefficient_bank;
  reg   [2:0] next_coefficient_slot;
  reg         next_divide_start;
  reg         next_divide_compare;
  reg         next_delta_load;
  reg   [2:0] next_delta1_slot;
  reg         next_feasible_store0;
  reg         next_feasible_store1;
  reg         next_feasible_zero0;
  reg         next_feasible_zero1;
  reg   [2:0] next_feasible_slot0;
  reg   [2:0] next_feasible_slot1;
  reg         next_entry_store;
  reg         next_forward_store;
  reg         next_solution_store;
  reg         next_rsqrt_store;
  reg   [2:0] next_store_slot;
  reg   [2:0] next_target_slot;
  reg         next_output_clear;
  reg         next_output_write;
  reg   [2:0] next_feasible_slot;
  reg   [3:0] next_output_column;
  reg         next_pair_stage;
  reg         next_pair_from_b;
  reg   [2:0] next_pair_index;
  reg         next_best_clear;
  reg         next_b_fetch;

  reg   [2:0] term_slot;
  reg   [3:0] term;
  reg   [3:0] pair_first;
  reg   [3:0] pair_second;

  always @* begin
    next_template_read    = 1'b0;
    next_template_addr    = 8'd0;
    next_factor_enable    = 1'b0;
    next_factor_write     = 1'b0;
    next_factor_addr      = 6'd0;
    next_factor_lane      = 2'd0;
    next_factor_slot      = 3'd0;
    next_a0               = 6'd0;
    next_b0               = 7'd0;
    next_a1               = 4'd0;
    next_b1               = 4'd0;
    next_mode0            = MODE_NONE;
    next_mode1            = MODE_NONE;
    next_entry0_slot      = 3'd0;
    next_entry1_slot      = 3'd0;
    next_solution_slot    = 3'd0;
    next_mantissa_slot    = 3'd0;
    next_forward_slot     = 3'd0;
    next_buffer_bank      = 1'b0;
    next_buffer_slot      = 3'd0;
    next_subtract_enable  = 1'b0;
    next_subtract_product = 1'b0;
    next_result_enable    = 1'b0;
    next_shift_from_rsqrt = 1'b0;
    next_shift_slot       = 3'd0;
    next_rsqrt_start      = 1'b0;
    next_init0            = INIT_NONE;
    next_init0_at         = 4'd0;
    next_init1            = INIT_NONE;
    next_init1_at         = 4'd0;
    next_dest             = DEST_NONE;
    next_word             = 1'b0;
    next_coefficient_load = 1'b0;
    next_coefficient_bank = 1'b0;
    next_coefficient_slot = 3'd0;
    next_divide_start     = 1'b0;
    next_divide_compare   = 1'b0;
    next_delta_load       = 1'b0;
    next_delta1_slot      = 3'd0;
    next_feasible_store0  = 1'b0;
    next_feasible_store1  = 1'b0;
    next_feasible_zero0   = 1'b0;
    next_feasible_zero1   = 1'b0;
    next_feasible_slot0   = 3'd0;
    next_feasible_slot1   = 3'd0;
    next_entry_store      = 1'b0;
    next_forward_store    = 1'b0;
    next_solution_store   = 1'b0;
    next_rsqrt_store      = 1'b0;
    next_store_slot       = 3'd0;
    next_target_slot      = 3'd0;
    next_output_clear     = 1'b0;
    next_output_write     = 1'b0;
    next_feasible_slot    = 3'd0;
    next_output_column    = 4'd0;
    next_pair_stage       = 1'b0;
    next_pair_from_b      = 1'b0;
    next_pair_index       = 3'd0;
    next_best_clear       = 1'b0;
    next_b_fetch          = 1'b0;
    term_slot             = 3'd0;
    term                  = 4'd0;
    pair_first            = 4'd0;
    pair_second           = 4'd0;

    case (phase)

      // ----------------------------------------------------------------------
      // Gradient terms, two rows of the Gram memory a read
      // ----------------------------------------------------------------------
      PHASE_GRADIENT: begin
        if (count == 10'd0) begin
          next_best_clear = 1'b1;
        end
        if (active != 4'd0 && count < {3'd0, active, 3'd0}) begin
          next_template_read = 1'b1;
          next_template_addr = {1'b1, column[order[gradient_term]], gradient_pair};
        end
        if (active != 4'd0 && count >= 10'd2 && count < {3'd0, active, 3'd0} + 10'd2) begin
          next_a0            = A0_TEMPLATE;
          next_a1            = A1_TEMPLATE;
          next_b0            = B0_SOLUTION;
          next_b1            = B1_SOLUTION;
          next_solution_slot = order[term_delay[1]];
          next_mode0         = (term_delay[1] == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
          next_mode1         = (term_delay[1] == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
          if (term_delay[1] == 3'd0) begin
            next_init0         = INIT_B;
            next_init0_at      = {pair_delay[1], 1'b0};
            next_init1         = INIT_B;
            next_init1_at      = {pair_delay[1], 1'b1};
            next_factor_enable = 1'b1;
            next_factor_addr   = {1'b0, pair_delay[1], 1'b1, b_set};
          end
        end

        // Column choice: b itself from the factor memory with no active
        // column, else the lane sums
        if (active == 4'd0) begin
          if (count < 10'd8) begin
            next_factor_enable = 1'b1;
            next_factor_addr   = {1'b0, count[2:0], 1'b1, b_set};
          end
          next_pair_stage  = (count >= 10'd2) && (count < 10'd10);
          next_pair_from_b = 1'b1;
          next_pair_index  = count[2:0] - 3'd2;
        end else begin
          next_pair_stage  = last_delay[4];
          next_pair_index  = pair_delay[4];
        end
      end

      // ----------------------------------------------------------------------
      // Row of the factor: forward substitution, pivot, reciprocal, z'
      // ----------------------------------------------------------------------
      PHASE_ROW: begin
        // b of the new column, in a cycle free of factor traffic
        if (count == ((first == 3'd0) ? 10'd0 : 10'd4)) begin
          next_factor_enable = 1'b1;
          next_factor_addr   = {1'b0, target_column[3:1], 1'b1, b_set};
          next_b_fetch       = 1'b1;
        end

        // Own row of a refactored column
        if (first != 3'd0 && count < 10'd2) begin
          next_factor_enable = 1'b1;
          next_factor_addr   = {1'b0, target, 1'b0, count[0]};
          next_dest          = DEST_ROW;
          next_word          = count[0];
        end

        // Row buffers, two reads ahead of their window
        if (first == 3'd0 && row >= 3'd2 && (count == 10'd1 || count == 10'd2)) begin
          next_factor_enable = 1'b1;
          next_factor_addr   = {1'b0, order[1], 1'b0, count[1]};
          next_dest          = DEST_BUFFER1;
          next_word          = count[1];
        end
        if (row != 3'd0 && (step == 3'd2 || step == 3'd3) && window >= {1'b0, first} && window <= last_row &&
            (first != 3'd0 || window >= 4'd2)) begin
          next_factor_enable = 1'b1;
          next_factor_addr   = {1'b0, order[window[2:0]], 1'b0, step[0]};
          next_dest          = window[0] ? DEST_BUFFER1 : DEST_BUFFER0;
          next_word          = step[0];
        end

        // Entries of the new row into both copies
        if ((step == 3'd0 || step == 3'd1) && window >= {1'b0, first} + 4'd3 && window <= {1'b0, row} + 4'd2) begin
          next_factor_enable = 1'b1;
          next_factor_write  = 1'b1;
          next_factor_slot   = done_slot;
          if (step == 3'd0) begin
            next_factor_addr  = {1'b0, target, 1'b0, done_slot[2]};
            next_factor_lane  = done_slot[1:0];
          end else begin
            next_factor_addr  = {1'b1, done_slot, 1'b0, target[2]};
            next_factor_lane  = target[1:0];
          end
        end

        // Loop rows
        if (window >= {1'b0, first} + 4'd2 && window <= {1'b0, row} + 4'd1) begin
          if (step == 3'd0 && window >= {1'b0, first} + 4'd3) begin
            next_a0 = A0_RESULT;
            next_b0 = B0_COEFFICIENT;
          end
          if (step == 3'd2) begin
            next_subtract_enable  = 1'b1;
            next_subtract_product = (window >= {1'b0, first} + 4'd3);
          end
          if (step == 3'd3) begin
            next_a0            = A0_DIFFERENCE;
            next_b0            = B0_MANTISSA;
            next_mantissa_slot = loop_slot;
          end
          if (step == 3'd5) begin
            next_result_enable = 1'b1;
            next_shift_slot    = loop_slot;
            next_entry_store   = 1'b1;
            next_store_slot    = loop_slot;
          end
        end

        // Newest coefficient of the next loop row
        if (row != 3'd0 && step == 3'd5 && next_row >= {1'b0, first} + 4'd1 && next_row <= last_row) begin
          next_coefficient_load = 1'b1;
          next_coefficient_bank = next_row[0];
          next_coefficient_slot = order[loop_row[2:0]];
        end

        // Partial sums of the next loop row on lane 1
        if (first == 3'd0 && row != 3'd0 && count == 10'd0) begin
          next_template_read = 1'b1;
          next_template_addr = {1'b1, target_column, column[order[0]][3:1]};
          next_mode1         = MODE_INIT_ONLY;
          next_init1         = INIT_GRAM;
          next_init1_at      = {3'd0, column[order[0]][0]};
        end
        if (row != 3'd0 && window >= {1'b0, first} + 4'd1 && next_row <= last_row && (first != 3'd0 || next_row >= 4'd1) &&
            {1'b0, step} < ((next_terms == 4'd0) ? 4'd1 : next_terms)) begin
          term_slot = order[step];
          if (step == 3'd0) begin
            next_template_read = 1'b1;
            next_template_addr = {1'b1, target_column, column[order[next_row[2:0]]][3:1]};
            next_init1         = INIT_GRAM;
            next_init1_at      = {3'd0, column[order[next_row[2:0]]][0]};
          end
          if (next_terms == 4'd0) begin
            next_mode1 = MODE_INIT_ONLY;
          end else begin
            next_a1          = A1_BUFFER;
            next_buffer_bank = next_row[0];
            next_buffer_slot = term_slot;
            next_b1          = B1_ENTRY;
            next_entry1_slot = term_slot;
            next_mode1       = (step == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
          end
        end

        // Squares of the entries on lane 0
        if (first != 3'd0 && count >= 10'd4 && count < 10'd4 + {7'd0, first}) begin
          term             = count[3:0] - 4'd4;
          next_a0          = A0_ENTRY;
          next_b0          = B0_ENTRY;
          next_entry0_slot = order[term[2:0]];
          if (count == 10'd4) begin
            next_template_read = 1'b1;
            next_template_addr = {1'b1, target_column, target_column[3:1]};
            next_mode0         = MODE_INIT_SUB;
            next_init0         = INIT_DIAGONAL;
            next_init0_at      = {3'd0, target_column[0]};
          end else begin
            next_mode0         = MODE_SUB;
          end
        end
        if (step == 3'd1 && window >= {1'b0, first} + 4'd3 && window <= {1'b0, row} + 4'd2) begin
          next_a0 = A0_RESULT;
          next_b0 = B0_RESULT;
          if (first == 3'd0 && window == 4'd3) begin
            next_template_read = 1'b1;
            next_template_addr = {1'b1, target_column, target_column[3:1]};
            next_mode0         = MODE_INIT_SUB;
            next_init0         = INIT_DIAGONAL;
            next_init0_at      = {3'd0, target_column[0]};
          end else begin
            next_mode0         = MODE_SUB;
          end
        end
        if (row == 3'd0 && count == 10'd0) begin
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
          next_a1           = A1_ENTRY;
          next_b1           = B1_FORWARD;
          next_entry1_slot  = order[dot_index[2:0]];
          next_forward_slot = order[dot_index[2:0]];
          next_mode1        = (dot_index == 4'd0) ? MODE_INIT_SUB : MODE_SUB;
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
        if (count == pivot_time + 10'd9) begin
          next_a0          = A0_DIFFERENCE;
          next_b0          = B0_RSQRT;
          next_rsqrt_store = 1'b1;
          next_target_slot = target;
        end
        if (count == pivot_time + 10'd11) begin
          next_result_enable    = 1'b1;
          next_shift_from_rsqrt = 1'b1;
          next_forward_store    = 1'b1;
          next_target_slot      = target;
        end
      end

      // ----------------------------------------------------------------------
      // Back substitution
      // ----------------------------------------------------------------------
      PHASE_SOLVE: begin
        if (active != 4'd0) begin
          if (count == 10'd0) begin
            next_a0            = A0_FORWARD;
            next_forward_slot  = top_slot;
            next_b0            = B0_MANTISSA;
            next_mantissa_slot = top_slot;
            if (active >= 4'd2) begin
              next_mode1    = MODE_INIT_ONLY;
              next_init1    = INIT_FORWARD;
              next_init1_at = {1'b0, order[active[2:0] - 3'd2]};
            end
          end
          if (count == 10'd2) begin
            next_result_enable  = 1'b1;
            next_shift_slot     = top_slot;
            next_solution_store = 1'b1;
            next_store_slot     = top_slot;
          end

          // Column buffers
          if (active >= 4'd2 && count < 10'd2) begin
            next_factor_enable = 1'b1;
            next_factor_addr   = {1'b1, order[active[2:0] - 3'd2], 1'b0, count[0]};
            next_dest          = DEST_BUFFER1;
            next_word          = count[0];
          end
          if ((step == 3'd2 || step == 3'd3) && window + 4'd2 <= active - 4'd1) begin
            next_factor_enable = 1'b1;
            next_factor_addr   = {1'b1, order[active[2:0] - 3'd3 - window[2:0]], 1'b0, step[0]};
            next_dest          = window[0] ? DEST_BUFFER1 : DEST_BUFFER0;
            next_word          = step[0];
          end

          // Newest coefficient, column i at row i + 1
          if (step == 3'd5 && window + 4'd1 <= active - 4'd1) begin
            next_coefficient_load = 1'b1;
            next_coefficient_bank = ~window[0];
            next_coefficient_slot = order[active[2:0] - 3'd1 - window[2:0]];
          end

          // Loop steps
          if (window >= 4'd1 && window <= active - 4'd1) begin
            if (step == 3'd0) begin
              next_a0 = A0_RESULT;
              next_b0 = B0_COEFFICIENT;
            end
            if (step == 3'd2) begin
              next_subtract_enable  = 1'b1;
              next_subtract_product = 1'b1;
            end
            if (step == 3'd3) begin
              next_a0            = A0_DIFFERENCE;
              next_b0            = B0_MANTISSA;
              next_mantissa_slot = solve_slot;
            end
            if (step == 3'd5) begin
              next_result_enable  = 1'b1;
              next_shift_slot     = solve_slot;
              next_solution_store = 1'b1;
              next_store_slot     = solve_slot;
            end
          end

          // Partial sums of the next step
          if (window >= 4'd1 && window + 4'd1 <= active - 4'd1 && {1'b0, step} < window) begin
            term_slot          = order[active[2:0] - 3'd1 - step];
            next_a1            = A1_BUFFER;
            next_buffer_bank   = ~window[0];
            next_buffer_slot   = term_slot;
            next_b1            = B1_SOLUTION;
            next_solution_slot = term_slot;
            next_mode1         = (step == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
            if (step == 3'd0) begin
              next_init1    = INIT_FORWARD;
              next_init1_at = {1'b0, order[active[2:0] - 3'd2 - window[2:0]]};
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Interpolation step
      // ----------------------------------------------------------------------
      PHASE_INTERP: begin
        if (!updating && divide_count == 4'd0) begin
          next_divide_start  = 1'b1;
          next_solution_slot = order[lowest];
          next_feasible_slot = order[lowest];
        end
        if (!updating && divide_count == 4'd9) begin
          next_divide_compare = 1'b1;
        end
        if (updating && count < {6'd0, half_active}) begin
          pair_first       = {count[2:0], 1'b0};
          pair_second      = {count[2:0], 1'b1};
          next_delta_load    = 1'b1;
          next_solution_slot = order[pair_first[2:0]];
          next_feasible_slot = order[pair_first[2:0]];
          next_delta1_slot   = order[pair_second[2:0]];
        end
        if (updating && count >= 10'd1 && count <= {6'd0, half_active}) begin
          pair_first    = {count[2:0] - 3'd1, 1'b0};
          pair_second   = {count[2:0] - 3'd1, 1'b1};
          next_a0       = A0_STEP;
          next_b0       = B0_DELTA;
          next_mode0    = MODE_INIT_ADD;
          next_init0    = INIT_FEASIBLE;
          next_init0_at = {1'b0, order[pair_first[2:0]]};
          next_a1       = A1_STEP;
          next_b1       = B1_DELTA;
          next_mode1    = MODE_INIT_ADD;
          next_init1    = INIT_FEASIBLE;
          next_init1_at = {1'b0, order[pair_second[2:0]]};
        end
        if (updating && count >= 10'd4 && count < {6'd0, half_active} + 10'd4) begin
          next_feasible_slot0  = order[{update_pair, 1'b0}];
          next_feasible_slot1  = order[{update_pair, 1'b1}];
          next_feasible_store0 = ({1'b0, update_pair, 1'b0} < active);
          next_feasible_store1 = ({1'b0, update_pair, 1'b1} < active);
          next_feasible_zero0  = ({update_pair, 1'b0} == drop);
          next_feasible_zero1  = ({update_pair, 1'b1} == drop);
        end
      end

      // ----------------------------------------------------------------------
      // Amplitudes out
      // ----------------------------------------------------------------------
      PHASE_OUTPUT: begin
        next_output_clear  = (count == 10'd0);
        next_output_write  = (count != 10'd0) && (count <= {6'd0, active});
        next_feasible_slot = order[count[2:0] - 3'd1];
        next_output_column = column[order[count[2:0] - 3'd1]];
      end

      default: begin
      end

    endcase
  end

  // ==========================================================================
  // Decoded control registers
  // ==========================================================================

  reg   [2:0] factor_slot;
  reg   [1:0] factor_lane;
  reg   [5:0] select_a0;
  reg   [6:0] select_b0;
  reg   [3:0] select_a1;
  reg   [3:0] select_b1;
  reg   [2:0] entry0_slot;
  reg   [2:0] entry1_slot;
  reg   [2:0] solution_slot;
  reg   [2:0] mantissa_slot;
  reg   [2:0] forward_slot;
  reg         buffer_bank;
  reg   [2:0] buffer_slot;
  reg   [4:0] shift_value;
  reg   [2:0] init0_select   [0:2];
  reg   [3:0] init0_index    [0:2];
  reg   [2:0] init1_select   [0:2];
  reg   [3:0] init1_index    [0:2];
  reg   [1:0] read_dest      [0:2];
  reg         b_fetch        [0:2];
  reg         read_word      [0:2];
  reg         coefficient_load;
  reg         coefficient_bank;
  reg   [2:0] coefficient_slot;
  reg         divide_start;
  reg         divide_compare;
  reg   [2:0] compare_candidate;
  reg         compare_first;
  reg         delta_load;
  reg   [2:0] delta1_slot;
  reg         feasible_store0;
  reg         feasible_store1;
  reg         feasible_zero0;
  reg         feasible_zero1;
  reg   [7:0] feasible_select0;
  reg   [7:0] feasible_select1;
  reg         entry_store;
  reg         forward_store;
  reg         solution_store;
  reg         rsqrt_store;
  reg   [7:0] store_select;
  reg   [7:0] target_select;
  reg         output_clear;
  reg         output_write;
  reg   [2:0] feasible_slot;
  reg  [15:0] output_target;
  reg         pair_stage;
  reg         pair_from_b;
  reg   [2:0] pair_index;
  reg         valid_low;
  reg         valid_high;
  reg         best_clear;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_read    <= 1'b0;
      factor_enable    <= 1'b0;
      factor_write     <= 1'b0;
      select_a0        <= 6'd0;
      select_b0        <= 7'd0;
      select_a1        <= 4'd0;
      select_b1        <= 4'd0;
      lane0_mode       <= MODE_NONE;
      lane1_mode       <= MODE_NONE;
      subtract_enable  <= 1'b0;
      result_enable    <= 1'b0;
      rsqrt_start      <= 1'b0;
      init0_select[0]  <= INIT_NONE;
      init1_select[0]  <= INIT_NONE;
      read_dest[0]     <= DEST_NONE;
      b_fetch[0]       <= 1'b0;
      coefficient_load <= 1'b0;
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
      pair_stage       <= 1'b0;
      best_clear       <= 1'b0;
    end else begin
      template_read    <= next_template_read;
      factor_enable    <= next_factor_enable;
      factor_write     <= next_factor_write;
      select_a0        <= next_a0;
      select_b0        <= next_b0;
      select_a1        <= next_a1;
      select_b1        <= next_b1;
      lane0_mode       <= next_mode0;
      lane1_mode       <= next_mode1;
      subtract_enable  <= next_subtract_enable;
      result_enable    <= next_result_enable;
      rsqrt_start      <= next_rsqrt_start;
      init0_select[0]  <= next_init0;
      init1_select[0]  <= next_init1;
      read_dest[0]     <= next_dest;
      b_fetch[0]       <= next_b_fetch;
      coefficient_load <= next_coefficient_load;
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
      pair_stage       <= next_pair_stage;
      best_clear       <= next_best_clear;
    end
  end

  always @(posedge clk) begin
    template_addr     <= next_template_addr;
    factor_addr       <= next_factor_addr;
    factor_lane       <= next_factor_lane;
    factor_slot       <= next_factor_slot;
    entry0_slot       <= next_entry0_slot;
    entry1_slot       <= next_entry1_slot;
    solution_slot     <= next_solution_slot;
    mantissa_slot     <= next_mantissa_slot;
    forward_slot      <= next_forward_slot;
    buffer_bank       <= next_buffer_bank;
    buffer_slot       <= next_buffer_slot;
    subtract_product  <= next_subtract_product;
    shift_value       <= next_shift_from_rsqrt ? rsqrt_shift : shift[next_shift_slot];
    init0_index[0]    <= next_init0_at;
    init1_index[0]    <= next_init1_at;
    read_word[0]      <= next_word;
    coefficient_bank  <= next_coefficient_bank;
    coefficient_slot  <= next_coefficient_slot;
    compare_candidate <= candidate;
    compare_first     <= divide_first;
    delta1_slot       <= next_delta1_slot;
    feasible_zero0    <= next_feasible_zero0;
    feasible_zero1    <= next_feasible_zero1;
    feasible_select0  <= 8'd1 << next_feasible_slot0;
    feasible_select1  <= 8'd1 << next_feasible_slot1;
    store_select      <= 8'd1 << next_store_slot;
    target_select     <= 8'd1 << next_target_slot;
    feasible_slot     <= next_feasible_slot;
    output_target     <= 16'd1 << next_output_column;
    pair_from_b       <= next_pair_from_b;
    pair_index        <= next_pair_index;
    valid_low         <= ~used[{next_pair_index, 1'b0}];
    valid_high        <= ~used[{next_pair_index, 1'b1}];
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
    init0_index[1] <= init0_index[0];
    init0_index[2] <= init0_index[1];
    init1_index[1] <= init1_index[0];
    init1_index[2] <= init1_index[1];
    read_word[1]   <= read_word[0];
    read_word[2]   <= read_word[1];
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  wire [15:0] entry0_value    = entry[entry0_slot];
  wire [15:0] entry1_value    = entry[entry1_slot];
  wire [15:0] solution_value  = solution[solution_slot];
  wire [15:0] mantissa_value  = {2'b01, mantissa[mantissa_slot]};
  wire [15:0] forward_value   = forward[forward_slot];
  wire [15:0] buffer_value    = buffer_bank ? buffer1[buffer_slot] : buffer0[buffer_slot];
  wire [15:0] step_value      = {1'b0, step_size};

  assign lane0_a = ({16{select_a0[0]}} & template_rdata[15:0]) |
                   ({16{select_a0[1]}} & result) |
                   ({16{select_a0[2]}} & difference) |
                   ({16{select_a0[3]}} & entry0_value) |
                   ({16{select_a0[4]}} & forward_value) |
                   ({16{select_a0[5]}} & step_value);

  assign lane0_b = ({16{select_b0[0]}} & solution_value) |
                   ({16{select_b0[1]}} & coefficient) |
                   ({16{select_b0[2]}} & mantissa_value) |
                   ({16{select_b0[3]}} & entry0_value) |
                   ({16{select_b0[4]}} & result) |
                   ({16{select_b0[5]}} & rsqrt_mantissa) |
                   ({16{select_b0[6]}} & delta0);

  assign lane1_a = ({16{select_a1[0]}} & template_rdata[31:16]) |
                   ({16{select_a1[1]}} & buffer_value) |
                   ({16{select_a1[2]}} & entry1_value) |
                   ({16{select_a1[3]}} & step_value);

  assign lane1_b = ({16{select_b1[0]}} & solution_value) |
                   ({16{select_b1[1]}} & entry1_value) |
                   ({16{select_b1[2]}} & forward_value) |
                   ({16{select_b1[3]}} & delta1);

  assign result_shift = shift_value;
  assign factor_wdata = {4{entry[factor_slot]}};
  assign factor_wmask = {{16{factor_lane == 2'd3}}, {16{factor_lane == 2'd2}}, {16{factor_lane == 2'd1}}, {16{factor_lane == 2'd0}}};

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
      INIT_B:        lane0_init = widen(b_low);
      INIT_FEASIBLE: lane0_init = {10'd0, feasible[init0_index[2][2:0]], 15'd0};
      default:       lane0_init = 40'd0;
    endcase
    case (init1_select[2])
      INIT_GRAM:     lane1_init = widen16(gram_high) | ROUND_BIAS;
      INIT_B_ROUND:  lane1_init = widen(b_single) | ROUND_BIAS;
      INIT_FORWARD:  lane1_init = widen16(forward[init1_index[2][2:0]]) | ROUND_BIAS;
      INIT_B:        lane1_init = widen(b_high);
      INIT_FEASIBLE: lane1_init = {10'd0, feasible[init1_index[2][2:0]], 15'd0};
      default:       lane1_init = 40'd0;
    endcase
  end

  // ==========================================================================
  // Factor read data into the row entries or a buffer
  // ==========================================================================

  always @(posedge clk) begin
    case (read_dest[2])
      DEST_ROW: begin
        for (index = 0; index < 4; index = index + 1) begin
          entry[{read_word[2], 2'b00} + index] <= factor_rdata[16 * index +: 16];
        end
      end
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
      default: begin
      end
    endcase
    for (index = 0; index < 8; index = index + 1) begin
      if (entry_store && store_select[index]) begin
        entry[index] <= result_next;
      end
    end
  end

  always @(posedge clk) begin
    if (coefficient_load) begin
      coefficient <= coefficient_bank ? buffer1[coefficient_slot] : buffer0[coefficient_slot];
    end
  end

  // ==========================================================================
  // Gradient pipeline and column choice
  // ==========================================================================

  always @(posedge clk) begin
    pair_delay[0] <= gradient_pair;
    pair_delay[1] <= pair_delay[0];
    pair_delay[2] <= pair_delay[1];
    pair_delay[3] <= pair_delay[2];
    pair_delay[4] <= pair_delay[3];
    last_delay    <= {last_delay[3:0], phase == PHASE_GRADIENT && active != 4'd0 && count < {3'd0, active, 3'd0} &&
                                       {1'b0, gradient_term} == active - 4'd1};
    term_delay[0] <= gradient_term;
    term_delay[1] <= term_delay[0];
  end

  wire [39:0] value_low       = pair_from_b ? widen(b_low) : lane0_accumulator;
  wire [39:0] value_high      = pair_from_b ? widen(b_high) : lane1_accumulator;
  wire        high_wins       = valid_high && (!valid_low || $signed(value_high) > $signed(value_low));
  wire        low_qualifies   = ($signed(value_low) > 0) && ($signed(value_low) >= $signed(threshold));
  wire        high_qualifies  = ($signed(value_high) > 0) && ($signed(value_high) >= $signed(threshold));
  wire        pair_better     = pair_ready && pair_valid && (!best_valid || $signed(pair_value) > $signed(best_value));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_ready <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      pair_ready <= pair_stage;
      if (best_clear) begin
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
    if (pair_better) begin
      best_value     <= pair_value;
      best_column    <= pair_column;
      best_qualifies <= pair_qualifies;
    end
  end

  wire qualifies = best_valid && best_qualifies;

  // ==========================================================================
  // Phase lengths
  // ==========================================================================

  wire  [9:0] gradient_end = (active == 4'd0) ? 10'd12 : {3'd0, active, 3'd0} + 10'd7;
  wire  [9:0] row_end      = pivot_time + 10'd11;
  wire  [9:0] solve_end    = (active == 4'd0) ? 10'd1 : (active == 4'd1) ? 10'd4 : 10'd6 * {6'd0, active} + 10'd1;
  wire  [3:0] next_active  = active - 4'd1;
  wire  [3:0] next_changes = changes + 4'd1;

  function [9:0] pivot_cycle;
    input [2:0] row_index;
    input [2:0] first_index;
    begin
      if (row_index == 3'd0) begin
        pivot_cycle = 10'd3;
      end else if (first_index == 3'd0) begin
        pivot_cycle = 10'd6 * {7'd0, row_index} + 10'd5;
      end else if (row_index == first_index) begin
        pivot_cycle = {7'd0, first_index} + 10'd6;
      end else begin
        pivot_cycle = 10'd6 * ({7'd0, row_index} - {7'd0, first_index}) + 10'd16;
      end
    end
  endfunction

  function [9:0] dot_cycle;
    input [2:0] row_index;
    input [2:0] first_index;
    begin
      if (first_index == 3'd0) begin
        dot_cycle = 10'd6 * ({7'd0, row_index} - 10'd1) + 10'd1;
      end else begin
        dot_cycle = 10'd6 * ({7'd0, row_index} - 10'd1 - {7'd0, first_index}) + 10'd12;
      end
    end
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  task enter_row;
    input [2:0] row_index;
    input [2:0] first_index;
    begin
      phase      <= PHASE_ROW;
      count      <= 10'd0;
      row        <= row_index;
      first      <= first_index;
      pivot_time <= pivot_cycle(row_index, first_index);
      dot_time   <= dot_cycle(row_index, first_index);
      if (first_index == 3'd0) begin
        window <= 4'd1;
        step   <= 3'd5;
      end else begin
        window <= {1'b0, first_index};
        step   <= 3'd0;
      end
    end
  endtask

  task enter;
    input [2:0] next_phase;
    begin
      phase  <= next_phase;
      count  <= 10'd0;
      window <= 4'd0;
      step   <= 3'd0;
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= PHASE_IDLE;
      count         <= 10'd0;
      window        <= 4'd0;
      step          <= 3'd0;
      active        <= 4'd0;
      changes       <= 4'd0;
      row           <= 3'd0;
      first         <= 3'd0;
      refactor      <= 1'b0;
      pivot_time    <= 10'd0;
      dot_time      <= 10'd0;
      used          <= 16'd0;
      slot_active   <= 8'd0;
      limit         <= 1'b0;
      done          <= 1'b0;
      fit_cycles    <= 16'd0;
      gradient_pair <= 3'd0;
      gradient_term <= 3'd0;
      candidates    <= 8'd0;
      candidate     <= 3'd0;
      divide_count  <= 4'd0;
      divide_first  <= 1'b0;
      updating      <= 1'b0;
      for (index = 0; index < 8; index = index + 1) begin
        order[index] <= index[2:0];
      end
    end else begin
      done  <= 1'b0;
      count <= count + 10'd1;
      if (step == 3'd5) begin
        step   <= 3'd0;
        window <= window + 4'd1;
      end else begin
        step <= step + 3'd1;
      end
      if (phase != PHASE_IDLE) begin
        fit_cycles <= fit_cycles + 16'd1;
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
          active      <= 4'd0;
          changes     <= 4'd0;
          used        <= 16'd0;
          slot_active <= 8'd0;
          limit       <= 1'b0;
          refactor    <= 1'b0;
          for (index = 0; index < 8; index = index + 1) begin
            order[index] <= index[2:0];
          end
          enter(PHASE_GRADIENT);
          gradient_pair <= 3'd0;
          gradient_term <= 3'd0;
        end

        PHASE_GRADIENT: begin
          if (gradient_term == active[2:0] - 3'd1) begin
            gradient_term <= 3'd0;
            gradient_pair <= gradient_pair + 3'd1;
          end else begin
            gradient_term <= gradient_term + 3'd1;
          end
          if (count == gradient_end) begin
            if (qualifies) begin
              used[best_column]          <= 1'b1;
              slot_active[order[active]] <= 1'b1;
              column[order[active]]      <= best_column;
              active                     <= active + 4'd1;
              changes                    <= changes + 4'd1;
              refactor                   <= 1'b0;
              enter_row(active[2:0], 3'd0);
            end else begin
              enter(PHASE_OUTPUT);
            end
          end
        end

        PHASE_ROW: begin
          if (count == row_end) begin
            if (refactor && {1'b0, row} + 4'd1 < active) begin
              enter_row(row + 3'd1, first);
            end else begin
              enter(PHASE_SOLVE);
            end
          end
        end

        PHASE_SOLVE: begin
          if (count == solve_end) begin
            if (negative == 8'd0) begin
              if (changes == 4'd8) begin
                limit <= 1'b1;
                enter(PHASE_OUTPUT);
              end else begin
                enter(PHASE_GRADIENT);
                gradient_pair <= 3'd0;
                gradient_term <= 3'd0;
              end
            end else if (changes == 4'd8) begin
              limit <= 1'b1;
              enter(PHASE_OUTPUT);
            end else begin
              enter(PHASE_INTERP);
              candidates   <= negative;
              divide_count <= 4'd0;
              divide_first <= 1'b1;
              updating     <= 1'b0;
            end
          end
        end

        PHASE_INTERP: begin
          if (!updating) begin
            count <= 10'd0;
            if (divide_count == 4'd0) begin
              candidate          <= lowest;
              candidates[lowest] <= 1'b0;
            end
            if (divide_count == 4'd9) begin
              divide_count <= 4'd0;
              divide_first <= 1'b0;
              if (candidates == 8'd0) begin
                updating <= 1'b1;
              end
            end else begin
              divide_count <= divide_count + 4'd1;
            end
          end else if (count == {6'd0, half_active} + 10'd4) begin
            used[column[order[drop]]] <= 1'b0;
            slot_active[order[drop]]  <= 1'b0;
            active                    <= next_active;
            changes                   <= next_changes;
            for (index = 0; index < 7; index = index + 1) begin
              if (index >= drop) begin
                order[index] <= order[index + 1];
              end
            end
            order[7] <= order[drop];
            if (next_changes == 4'd8) begin
              limit <= 1'b1;
              enter(PHASE_OUTPUT);
            end else if ({1'b0, drop} < next_active) begin
              refactor <= 1'b1;
              enter_row(drop, drop);
            end else begin
              enter(PHASE_SOLVE);
            end
          end
        end

        PHASE_OUTPUT: begin
          if (count == {6'd0, active} + 10'd1) begin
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
    for (index = 0; index < 8; index = index + 1) begin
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
    if (phase == PHASE_GRADIENT && count == gradient_end && qualifies) begin
      feasible[order[active[2:0]]] <= 15'd0;
    end
    if (phase == PHASE_SOLVE && count == solve_end && negative == 8'd0) begin
      for (index = 0; index < 8; index = index + 1) begin
        if (slot_active[index]) begin
          feasible[index] <= solution[index][14:0];
        end
      end
    end
    for (index = 0; index < 8; index = index + 1) begin
      if (feasible_store0 && feasible_select0[index]) begin
        feasible[index] <= feasible_zero0 ? 15'd0 : clamp_step(lane0_accumulator);
      end
      if (feasible_store1 && feasible_select1[index]) begin
        feasible[index] <= feasible_zero1 ? 15'd0 : clamp_step(lane1_accumulator);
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

  wire [14:0] feasible_value = feasible[feasible_slot];

  fit_engine_divide u_divide (
    .clk         (clk),
    .start       (divide_start),
    .numerator   ({1'b0, feasible_value}),
    .denominator ({2'b00, feasible_value} - {solution_value[15], solution_value}),
    .quotient    (divide_quotient)
  );

  // Smallest step and the column it drops
  always @(posedge clk) begin
    if (divide_compare && (compare_first || divide_quotient[14:0] < step_size)) begin
      step_size <= divide_quotient[14:0];
      drop      <= compare_candidate;
    end
  end

  // Differences for the step update
  wire [15:0] delta1_solution = solution[delta1_slot];
  wire [14:0] delta1_feasible = feasible[delta1_slot];

  always @(posedge clk) begin
    if (delta_load) begin
      delta0 <= saturate17({solution_value[15], solution_value} - {2'b00, feasible_value});
      delta1 <= saturate17({delta1_solution[15], delta1_solution} - {2'b00, delta1_feasible});
    end
  end

  // ==========================================================================
  // Amplitudes in 1/16 count
  // ==========================================================================

  wire [19:0] output_shifted = (scale <= 4'd4) ? ({5'd0, feasible_value} << (3'd4 - scale[2:0])) :
                                                 ({5'd0, feasible_value} >> (scale - 4'd4));
  wire        output_clip    = |output_shifted[19:16];

  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (output_clear) begin
        amplitude[16 * index +: 16] <= 16'd0;
      end else if (output_write && output_target[index]) begin
        amplitude[16 * index +: 16] <= output_clip ? 16'hFFFF : output_shifted[15:0];
      end
    end
  end

  always @(posedge clk) begin
    if (output_clear) begin
      saturated <= window_saturated;
    end else if (output_write && output_clip) begin
      saturated <= 1'b1;
    end
  end

endmodule
