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
  input  wire       [287:0] b_vector,

  // Template memory
  output reg                template_read,
  output reg          [7:0] template_addr,
  input  wire        [31:0] template_rdata,

  // Factor memory
  output reg                factor_enable,
  output reg                factor_write,
  output reg          [5:0] factor_addr,
  output reg         [63:0] factor_wdata,
  output reg         [63:0] factor_wmask,
  input  wire        [63:0] factor_rdata,

  // Lanes
  output reg         [15:0] lane0_a,
  output reg         [15:0] lane0_b,
  output reg          [2:0] lane0_mode,
  output reg         [39:0] lane0_init,
  input  wire signed [39:0] lane0_accumulator,
  output reg         [15:0] lane1_a,
  output reg         [15:0] lane1_b,
  output reg          [2:0] lane1_mode,
  output reg         [39:0] lane1_init,
  input  wire signed [39:0] lane1_accumulator,

  // Loop stages
  output reg                subtract_enable,
  output reg                subtract_product,
  output reg                result_enable,
  output reg          [4:0] result_shift,
  input  wire signed [15:0] difference,
  input  wire signed [15:0] result,
  input  wire signed [15:0] result_next,

  // Reciprocal square root and divider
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

  localparam ROUND_BIAS     = 40'd2048;

  // ==========================================================================
  // State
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
  reg  [15:0] entry      [0:7];
  reg  [15:0] forward    [0:7];
  reg  [15:0] solution   [0:7];
  reg  [15:0] feasible   [0:7];
  reg  [15:0] mantissa   [0:7];
  reg   [4:0] shift      [0:7];
  reg  [15:0] buffer0    [0:7];
  reg  [15:0] buffer1    [0:7];
  reg  [15:0] coefficient;
  reg  [15:0] used;

  reg  [39:0] threshold;
  reg  [39:0] pair_value;
  reg   [3:0] pair_column;
  reg         pair_valid;
  reg         pair_ready;
  reg  [39:0] best_value;
  reg   [3:0] best_column;
  reg         best_valid;

  reg   [2:0] gradient_pair;
  reg   [2:0] gradient_term;
  reg   [2:0] pair_delay     [0:4];
  reg   [2:0] term_delay     [0:1];
  reg   [4:0] last_delay;

  reg   [7:0] candidates;
  reg   [3:0] divide_count;
  reg   [2:0] candidate;
  reg  [15:0] step_size;
  reg         step_valid;
  reg   [2:0] drop;
  reg         updating;
  reg  [15:0] delta0;
  reg  [15:0] delta1;

  reg   [2:0] init0_select   [0:1];
  reg   [3:0] init0_index    [0:1];
  reg   [2:0] init1_select   [0:1];
  reg   [3:0] init1_index    [0:1];
  reg   [1:0] read_dest      [0:1];
  reg         read_word      [0:1];

  reg         divide_start;
  reg  [15:0] divide_numerator;
  reg  [16:0] divide_denominator;
  wire [15:0] divide_quotient;

  integer index;

  assign running   = (phase != PHASE_IDLE);
  assign finishing = (phase == PHASE_OUTPUT) && (count == {6'd0, active} + 10'd1);

  // ==========================================================================
  // Derived values
  // ==========================================================================

  wire  [2:0] target       = order[row];
  wire  [3:0] target_column = column[target];
  wire  [3:0] loop_row     = window - 4'd2;
  wire  [3:0] next_row     = window - 4'd1;
  wire  [3:0] done_row     = window - 4'd3;
  wire  [2:0] loop_slot    = order[loop_row[2:0]];
  wire  [2:0] done_slot    = order[done_row[2:0]];
  wire  [3:0] next_terms   = (next_row == {1'b0, first}) ? {1'b0, first} : next_row - 4'd1;
  wire  [3:0] last_row     = {1'b0, row} - 4'd1;

  wire  [2:0] top_slot     = order[active[2:0] - 3'd1];
  wire  [3:0] solve_index  = active - 4'd1 - window;
  wire  [2:0] solve_slot   = order[solve_index[2:0]];

  wire  [3:0] half_active  = (active + 4'd1) >> 1;
  wire  [1:0] update_pair  = count[1:0];

  // Dot product terms: after the preloaded squares, or behind the last loop row
  wire  [9:0] dot_last     = dot_time + ((row == 3'd7) ? 10'd7 : 10'd6);
  wire        dot_early    = (count >= 10'd4) && (count < 10'd4 + {7'd0, row});
  wire        dot_late     = (count > dot_time) && (count < dot_time + {7'd0, row});
  wire        dot_active   = (phase == PHASE_ROW) && (row != 3'd0) &&
                             ((row == first) ? dot_early : (dot_late || count == dot_last));
  wire  [3:0] dot_index    = (row == first) ? (count[3:0] - 4'd4) :
                             (count == dot_last) ? last_row : (count[3:0] - dot_time[3:0] - 4'd1);

  wire [17:0] b_entry      [0:15];
  genvar lane_column;
  generate
    for (lane_column = 0; lane_column < 16; lane_column = lane_column + 1) begin : g_b
      assign b_entry[lane_column] = b_vector[18 * lane_column + 17 : 18 * lane_column];
    end
  endgenerate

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

  // Position of each slot in the active order
  reg   [2:0] position   [0:7];
  reg   [7:0] slot_active;
  integer other;
  always @* begin
    for (index = 0; index < 8; index = index + 1) begin
      position[index] = 3'd0;
      for (other = 0; other < 8; other = other + 1) begin
        if (order[other] == index[2:0]) begin
          position[index] = other[2:0];
        end
      end
      slot_active[index] = ({1'b0, position[index]} < active);
    end
  end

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
  // Per-cycle control
  // ==========================================================================

  reg   [2:0] init0_set;
  reg   [3:0] init0_at;
  reg   [2:0] init1_set;
  reg   [3:0] init1_at;
  reg   [1:0] dest_set;
  reg         word_set;
  reg   [3:0] term;
  reg   [2:0] term_slot;
  reg         coefficient_load;
  reg  [15:0] coefficient_next;

  always @* begin
    template_read    = 1'b0;
    template_addr    = 8'd0;
    factor_enable    = 1'b0;
    factor_write     = 1'b0;
    factor_addr      = 6'd0;
    factor_wdata     = 64'd0;
    factor_wmask     = 64'd0;
    lane0_a          = 16'd0;
    lane0_b          = 16'd0;
    lane0_mode       = MODE_NONE;
    lane1_a          = 16'd0;
    lane1_b          = 16'd0;
    lane1_mode       = MODE_NONE;
    subtract_enable  = 1'b0;
    subtract_product = 1'b0;
    result_enable    = 1'b0;
    result_shift     = 5'd0;
    rsqrt_start      = 1'b0;
    init0_set        = INIT_NONE;
    init0_at         = 4'd0;
    init1_set        = INIT_NONE;
    init1_at         = 4'd0;
    dest_set         = DEST_NONE;
    word_set         = 1'b0;
    term             = 4'd0;
    term_slot        = 3'd0;
    coefficient_load = 1'b0;
    coefficient_next = 16'd0;
    divide_start       = 1'b0;
    divide_numerator   = 16'd0;
    divide_denominator = 17'd0;

    case (phase)

      // ----------------------------------------------------------------------
      // Gradient terms, two rows of the Gram memory a read
      // ----------------------------------------------------------------------
      PHASE_GRADIENT: begin
        if (active != 4'd0 && count < {3'd0, active, 3'd0}) begin
          template_read = 1'b1;
          template_addr = {1'b1, column[order[gradient_term]], gradient_pair};
        end
        if (active != 4'd0 && count >= 10'd2 && count < {3'd0, active, 3'd0} + 10'd2) begin
          lane0_a    = template_rdata[15:0];
          lane1_a    = template_rdata[31:16];
          lane0_b    = solution[order[term_delay[1]]];
          lane1_b    = solution[order[term_delay[1]]];
          lane0_mode = (term_delay[1] == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
          lane1_mode = (term_delay[1] == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
          if (term_delay[1] == 3'd0) begin
            init0_set = INIT_B;
            init0_at  = {pair_delay[1], 1'b0};
            init1_set = INIT_B;
            init1_at  = {pair_delay[1], 1'b1};
          end
        end
      end

      // ----------------------------------------------------------------------
      // Row of the factor: forward substitution, pivot, reciprocal, z'
      // ----------------------------------------------------------------------
      PHASE_ROW: begin
        // Own row of a refactored column
        if (first != 3'd0 && count < 10'd2) begin
          factor_enable = 1'b1;
          factor_addr   = {1'b0, target, 1'b0, count[0]};
          dest_set      = DEST_ROW;
          word_set      = count[0];
        end

        // Row buffers, two reads ahead of their window
        if (first == 3'd0 && row >= 3'd2 && (count == 10'd1 || count == 10'd2)) begin
          factor_enable = 1'b1;
          factor_addr   = {1'b0, order[1], 1'b0, count[1]};
          dest_set      = DEST_BUFFER1;
          word_set      = count[1];
        end
        if (row != 3'd0 && (step == 3'd2 || step == 3'd3) && window >= {1'b0, first} && window <= last_row &&
            (first != 3'd0 || window >= 4'd2)) begin
          factor_enable = 1'b1;
          factor_addr   = {1'b0, order[window[2:0]], 1'b0, step[0]};
          dest_set      = window[0] ? DEST_BUFFER1 : DEST_BUFFER0;
          word_set      = step[0];
        end

        // Entries of the new row into both copies
        if ((step == 3'd0 || step == 3'd1) && window >= {1'b0, first} + 4'd3 && window <= {1'b0, row} + 4'd2) begin
          factor_enable = 1'b1;
          factor_write  = 1'b1;
          factor_wdata  = {4{entry[done_slot]}};
          if (step == 3'd0) begin
            factor_addr  = {1'b0, target, 1'b0, done_slot[2]};
            factor_wmask = {48'd0, 16'hFFFF} << {done_slot[1:0], 4'd0};
          end else begin
            factor_addr  = {1'b1, done_slot, 1'b0, target[2]};
            factor_wmask = {48'd0, 16'hFFFF} << {target[1:0], 4'd0};
          end
        end

        // Loop rows
        if (window >= {1'b0, first} + 4'd2 && window <= {1'b0, row} + 4'd1) begin
          if (step == 3'd0 && window >= {1'b0, first} + 4'd3) begin
            lane0_a = result;
            lane0_b = coefficient;
          end
          if (step == 3'd2) begin
            subtract_enable  = 1'b1;
            subtract_product = (window >= {1'b0, first} + 4'd3);
          end
          if (step == 3'd3) begin
            lane0_a = difference;
            lane0_b = mantissa[loop_slot];
          end
          if (step == 3'd5) begin
            result_enable = 1'b1;
            result_shift  = shift[loop_slot];
          end
        end

        // Newest coefficient of the next loop row
        if (row != 3'd0 && step == 3'd5 && next_row >= {1'b0, first} + 4'd1 && next_row <= last_row) begin
          coefficient_load = 1'b1;
          coefficient_next = next_row[0] ? buffer1[order[loop_row[2:0]]] : buffer0[order[loop_row[2:0]]];
        end

        // Partial sums of the next loop row on lane 1
        if (first == 3'd0 && row != 3'd0 && count == 10'd0) begin
          template_read = 1'b1;
          template_addr = {1'b1, target_column, column[order[0]][3:1]};
          lane1_mode    = MODE_INIT_ONLY;
          init1_set     = INIT_GRAM;
          init1_at      = {3'd0, column[order[0]][0]};
        end
        if (row != 3'd0 && window >= {1'b0, first} + 4'd1 && next_row <= last_row && (first != 3'd0 || next_row >= 4'd1) &&
            {1'b0, step} < ((next_terms == 4'd0) ? 4'd1 : next_terms)) begin
          term      = {1'b0, step};
          term_slot = order[step];
          if (step == 3'd0) begin
            template_read = 1'b1;
            template_addr = {1'b1, target_column, column[order[next_row[2:0]]][3:1]};
            init1_set     = INIT_GRAM;
            init1_at      = {3'd0, column[order[next_row[2:0]]][0]};
          end
          if (next_terms == 4'd0) begin
            lane1_mode = MODE_INIT_ONLY;
          end else begin
            lane1_a    = next_row[0] ? buffer1[term_slot] : buffer0[term_slot];
            lane1_b    = entry[term_slot];
            lane1_mode = (step == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
          end
        end

        // Squares of the entries on lane 0
        if (first != 3'd0 && count >= 10'd4 && count < 10'd4 + {7'd0, first}) begin
          term      = count[3:0] - 4'd4;
          term_slot = order[term[2:0]];
          lane0_a   = entry[term_slot];
          lane0_b   = entry[term_slot];
          if (count == 10'd4) begin
            template_read = 1'b1;
            template_addr = {1'b1, target_column, target_column[3:1]};
            lane0_mode    = MODE_INIT_SUB;
            init0_set     = INIT_DIAGONAL;
            init0_at      = {3'd0, target_column[0]};
          end else begin
            lane0_mode    = MODE_SUB;
          end
        end
        if (step == 3'd1 && window >= {1'b0, first} + 4'd3 && window <= {1'b0, row} + 4'd2) begin
          lane0_a = result;
          lane0_b = result;
          if (first == 3'd0 && window == 4'd3) begin
            template_read = 1'b1;
            template_addr = {1'b1, target_column, target_column[3:1]};
            lane0_mode    = MODE_INIT_SUB;
            init0_set     = INIT_DIAGONAL;
            init0_at      = {3'd0, target_column[0]};
          end else begin
            lane0_mode    = MODE_SUB;
          end
        end
        if (row == 3'd0 && count == 10'd0) begin
          template_read = 1'b1;
          template_addr = {1'b1, target_column, target_column[3:1]};
          lane0_mode    = MODE_INIT_ONLY;
          init0_set     = INIT_DIAGONAL;
          init0_at      = {3'd0, target_column[0]};
          lane1_mode    = MODE_INIT_ONLY;
          init1_set     = INIT_B_ROUND;
          init1_at      = target_column;
        end

        // Dot product of the new row with z' on lane 1
        if (dot_active) begin
          lane1_a    = entry[order[dot_index[2:0]]];
          lane1_b    = forward[order[dot_index[2:0]]];
          lane1_mode = (dot_index == 4'd0) ? MODE_INIT_SUB : MODE_SUB;
          if (dot_index == 4'd0) begin
            init1_set = INIT_B_ROUND;
            init1_at  = target_column;
          end
        end

        // Pivot, reciprocal and z'
        if (count == pivot_time) begin
          subtract_enable = 1'b1;
          rsqrt_start     = 1'b1;
        end
        if (count == pivot_time + 10'd9) begin
          lane0_a = difference;
          lane0_b = rsqrt_mantissa;
        end
        if (count == pivot_time + 10'd11) begin
          result_enable = 1'b1;
          result_shift  = rsqrt_shift;
        end
      end

      // ----------------------------------------------------------------------
      // Back substitution
      // ----------------------------------------------------------------------
      PHASE_SOLVE: begin
        if (active != 4'd0) begin
          if (count == 10'd0) begin
            lane0_a = forward[top_slot];
            lane0_b = mantissa[top_slot];
            if (active >= 4'd2) begin
              lane1_mode = MODE_INIT_ONLY;
              init1_set  = INIT_FORWARD;
              init1_at   = {1'b0, order[active[2:0] - 3'd2]};
            end
          end
          if (count == 10'd2) begin
            result_enable = 1'b1;
            result_shift  = shift[top_slot];
          end

          // Column buffers
          if (active >= 4'd2 && count < 10'd2) begin
            factor_enable = 1'b1;
            factor_addr   = {1'b1, order[active[2:0] - 3'd2], 1'b0, count[0]};
            dest_set      = DEST_BUFFER1;
            word_set      = count[0];
          end
          if ((step == 3'd2 || step == 3'd3) && window + 4'd2 <= active - 4'd1) begin
            factor_enable = 1'b1;
            factor_addr   = {1'b1, order[active[2:0] - 3'd3 - window[2:0]], 1'b0, step[0]};
            dest_set      = window[0] ? DEST_BUFFER1 : DEST_BUFFER0;
            word_set      = step[0];
          end

          // Newest coefficient, column i at row i + 1
          if (step == 3'd5 && window + 4'd1 <= active - 4'd1) begin
            coefficient_load = 1'b1;
            coefficient_next = window[0] ? buffer0[order[active[2:0] - 3'd1 - window[2:0]]] :
                                           buffer1[order[active[2:0] - 3'd1 - window[2:0]]];
          end

          // Loop steps
          if (window >= 4'd1 && window <= active - 4'd1) begin
            if (step == 3'd0) begin
              lane0_a = result;
              lane0_b = coefficient;
            end
            if (step == 3'd2) begin
              subtract_enable  = 1'b1;
              subtract_product = 1'b1;
            end
            if (step == 3'd3) begin
              lane0_a = difference;
              lane0_b = mantissa[solve_slot];
            end
            if (step == 3'd5) begin
              result_enable = 1'b1;
              result_shift  = shift[solve_slot];
            end
          end

          // Partial sums of the next step
          if (window >= 4'd1 && window + 4'd1 <= active - 4'd1 && {1'b0, step} < window) begin
            term_slot  = order[active[2:0] - 3'd1 - step];
            lane1_a    = window[0] ? buffer0[term_slot] : buffer1[term_slot];
            lane1_b    = solution[term_slot];
            lane1_mode = (step == 3'd0) ? MODE_INIT_SUB : MODE_SUB;
            if (step == 3'd0) begin
              init1_set = INIT_FORWARD;
              init1_at  = {1'b0, order[active[2:0] - 3'd2 - window[2:0]]};
            end
          end
        end
      end

      // ----------------------------------------------------------------------
      // Interpolation step
      // ----------------------------------------------------------------------
      PHASE_INTERP: begin
        if (!updating && divide_count == 4'd0) begin
          divide_start       = 1'b1;
          divide_numerator   = feasible[order[lowest]];
          divide_denominator = {1'b0, feasible[order[lowest]]} - {solution[order[lowest]][15], solution[order[lowest]]};
        end
        if (updating && count >= 10'd1 && count <= {6'd0, half_active}) begin
          lane0_a    = step_size;
          lane0_b    = delta0;
          lane0_mode = MODE_INIT_ADD;
          init0_set  = INIT_FEASIBLE;
          init0_at   = {count[2:0] - 3'd1, 1'b0};
          lane1_a    = step_size;
          lane1_b    = delta1;
          lane1_mode = MODE_INIT_ADD;
          init1_set  = INIT_FEASIBLE;
          init1_at   = {count[2:0] - 3'd1, 1'b1};
        end
      end

      default: begin
      end

    endcase

  end

  // ==========================================================================
  // Accumulator initial values, applied two cycles after the operands
  // ==========================================================================

  function [39:0] initial_value;
    input [2:0] select;
    input [3:0] at;
    input [31:0] rdata;
    begin
      case (select)
        INIT_GRAM:     initial_value = widen16(at[0] ? rdata[31:16] : rdata[15:0]) | ROUND_BIAS;
        INIT_DIAGONAL: initial_value = widen16(at[0] ? rdata[31:16] : rdata[15:0]);
        INIT_B_ROUND:  initial_value = widen(b_entry[at]) | ROUND_BIAS;
        INIT_FORWARD:  initial_value = widen16(forward[at[2:0]]) | ROUND_BIAS;
        INIT_B:        initial_value = widen(b_entry[at]);
        INIT_FEASIBLE: initial_value = {10'd0, feasible[order[at[2:0]]][14:0], 15'd0};
        default:       initial_value = 40'd0;
      endcase
    end
  endfunction

  always @* begin
    lane0_init = initial_value(init0_select[1], init0_index[1], template_rdata);
    lane1_init = initial_value(init1_select[1], init1_index[1], template_rdata);
  end

  // ==========================================================================
  // Pipelines of the per-cycle control
  // ==========================================================================

  always @(posedge clk) begin
    init0_select[0] <= init0_set;
    init0_select[1] <= init0_select[0];
    init1_select[0] <= init1_set;
    init1_select[1] <= init1_select[0];
    init1_index[0]  <= init1_at;
    init1_index[1]  <= init1_index[0];
    read_dest[0]    <= dest_set;
    read_dest[1]    <= read_dest[0];
    read_word[0]    <= word_set;
    read_word[1]    <= read_word[0];
  end

  always @(posedge clk) begin
    init0_index[0] <= init0_at;
    init0_index[1] <= init0_index[0];
    term_delay[0]  <= gradient_term;
    term_delay[1]  <= term_delay[0];
  end

  // Factor read data into the row entries or a buffer
  always @(posedge clk) begin
    case (read_dest[1])
      DEST_ROW: begin
        for (index = 0; index < 4; index = index + 1) begin
          entry[{read_word[1], 2'b00} + index] <= factor_rdata[16 * index +: 16];
        end
      end
      DEST_BUFFER0: begin
        for (index = 0; index < 4; index = index + 1) begin
          buffer0[{read_word[1], 2'b00} + index] <= factor_rdata[16 * index +: 16];
        end
      end
      DEST_BUFFER1: begin
        for (index = 0; index < 4; index = index + 1) begin
          buffer1[{read_word[1], 2'b00} + index] <= factor_rdata[16 * index +: 16];
        end
      end
      default: begin
      end
    endcase
    if (phase == PHASE_ROW && step == 3'd5 && window >= {1'b0, first} + 4'd2 && window <= {1'b0, row} + 4'd1) begin
      entry[loop_slot] <= result_next;
    end
  end

  always @(posedge clk) begin
    if (coefficient_load) begin
      coefficient <= coefficient_next;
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
  end

  wire  [2:0] pair_index  = (active == 4'd0) ? count[2:0] : pair_delay[4];
  wire [39:0] value_low   = (active == 4'd0) ? widen(b_entry[{count[2:0], 1'b0}]) : lane0_accumulator;
  wire [39:0] value_high  = (active == 4'd0) ? widen(b_entry[{count[2:0], 1'b1}]) : lane1_accumulator;
  wire        valid_low   = ~used[{pair_index, 1'b0}];
  wire        valid_high  = ~used[{pair_index, 1'b1}];
  wire        pair_stage  = (phase == PHASE_GRADIENT) && ((active == 4'd0) ? (count < 10'd8) : last_delay[4]);
  wire        high_wins   = valid_high && (!valid_low || $signed(value_high) > $signed(value_low));

  always @(posedge clk) begin
    pair_ready <= pair_stage;
    if (pair_stage) begin
      pair_value  <= high_wins ? value_high : value_low;
      pair_column <= {pair_index, high_wins};
      pair_valid  <= valid_low | valid_high;
    end
  end

  wire qualifies = best_valid && ($signed(best_value) > 0) && ($signed(best_value) >= $signed(threshold));

  // ==========================================================================
  // Phase lengths
  // ==========================================================================

  wire  [9:0] gradient_end = (active == 4'd0) ? 10'd9 : {3'd0, active, 3'd0} + 10'd6;
  wire  [9:0] row_end      = pivot_time + 10'd11;
  wire  [9:0] solve_end    = (active == 4'd0) ? 10'd0 : (active == 4'd1) ? 10'd3 : 10'd6 * {6'd0, active};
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
      limit         <= 1'b0;
      done          <= 1'b0;
      fit_cycles    <= 16'd0;
      gradient_pair <= 3'd0;
      gradient_term <= 3'd0;
      best_valid    <= 1'b0;
      candidates    <= 8'd0;
      divide_count  <= 4'd0;
      updating      <= 1'b0;
      step_valid    <= 1'b0;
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
          active   <= 4'd0;
          changes  <= 4'd0;
          used     <= 16'd0;
          limit    <= 1'b0;
          refactor <= 1'b0;
          for (index = 0; index < 8; index = index + 1) begin
            order[index] <= index[2:0];
          end
          enter(PHASE_GRADIENT);
          gradient_pair <= 3'd0;
          gradient_term <= 3'd0;
          best_valid    <= 1'b0;
        end

        PHASE_GRADIENT: begin
          if (gradient_term == active[2:0] - 3'd1) begin
            gradient_term <= 3'd0;
            gradient_pair <= gradient_pair + 3'd1;
          end else begin
            gradient_term <= gradient_term + 3'd1;
          end
          if (pair_ready && pair_valid && (!best_valid || $signed(pair_value) > $signed(best_value))) begin
            best_valid <= 1'b1;
          end
          if (count == gradient_end) begin
            if (qualifies) begin
              used[best_column] <= 1'b1;
              active            <= active + 4'd1;
              changes           <= changes + 4'd1;
              refactor          <= 1'b0;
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
                best_valid    <= 1'b0;
              end
            end else if (changes == 4'd8) begin
              limit <= 1'b1;
              enter(PHASE_OUTPUT);
            end else begin
              enter(PHASE_INTERP);
              candidates   <= negative;
              divide_count <= 4'd0;
              updating     <= 1'b0;
              step_valid   <= 1'b0;
            end
          end
        end

        PHASE_INTERP: begin
          if (!updating) begin
            count <= 10'd0;
            if (divide_count == 4'd0) begin
              candidate                <= lowest;
              candidates[lowest]       <= 1'b0;
            end
            if (divide_count == 4'd9) begin
              divide_count <= 4'd0;
              if (candidates == 8'd0) begin
                updating <= 1'b1;
              end
            end else begin
              divide_count <= divide_count + 4'd1;
            end
            if (divide_count == 4'd9 && (!step_valid || divide_quotient < step_size)) begin
              step_valid <= 1'b1;
            end
          end else if (count == {6'd0, half_active} + 10'd4) begin
            used[column[order[drop]]] <= 1'b0;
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

  // Best column
  always @(posedge clk) begin
    if (phase == PHASE_GRADIENT && pair_ready && pair_valid && (!best_valid || $signed(pair_value) > $signed(best_value))) begin
      best_value  <= pair_value;
      best_column <= pair_column;
    end
  end

  // Threshold in accumulator units
  always @(posedge clk) begin
    if (phase == PHASE_START) begin
      threshold <= {24'd0, min_gradient} << (5'd8 + {1'b0, scale});
    end
  end

  // Columns, reciprocals, z' and solutions by slot
  always @(posedge clk) begin
    if (phase == PHASE_GRADIENT && count == gradient_end && qualifies) begin
      column[order[active[2:0]]]   <= best_column;
      feasible[order[active[2:0]]] <= 16'd0;
    end
    if (phase == PHASE_ROW && count == pivot_time + 10'd9) begin
      mantissa[target] <= rsqrt_mantissa;
      shift[target]    <= rsqrt_shift;
    end
    if (phase == PHASE_ROW && count == row_end) begin
      forward[target] <= result_next;
    end
    if (phase == PHASE_SOLVE && active != 4'd0 && count == 10'd2) begin
      solution[top_slot] <= result_next;
    end
    if (phase == PHASE_SOLVE && step == 3'd5 && window >= 4'd1 && window <= active - 4'd1) begin
      solution[solve_slot] <= result_next;
    end
    if (phase == PHASE_SOLVE && count == solve_end && negative == 8'd0) begin
      for (index = 0; index < 8; index = index + 1) begin
        if (slot_active[index]) begin
          feasible[index] <= solution[index];
        end
      end
    end
    if (phase == PHASE_INTERP && updating && count >= 10'd4 && count < {6'd0, half_active} + 10'd4) begin
      for (index = 0; index < 8; index = index + 1) begin
        if (slot_active[index] && position[index][2:1] == update_pair) begin
          if (position[index] == drop) begin
            feasible[index] <= 16'd0;
          end else begin
            feasible[index] <= clamp_step(position[index][0] ? lane1_accumulator : lane0_accumulator);
          end
        end
      end
    end
  end

  function [15:0] clamp_step;
    input [39:0] total;
    begin
      if (total[39]) begin
        clamp_step = 16'd0;
      end else if (|total[38:30]) begin
        clamp_step = 16'h7FFF;
      end else begin
        clamp_step = {1'b0, total[29:15]};
      end
    end
  endfunction

  // Step size and dropped column
  always @(posedge clk) begin
    if (phase == PHASE_INTERP && !updating && divide_count == 4'd9 && (!step_valid || divide_quotient < step_size)) begin
      step_size <= divide_quotient;
      drop      <= candidate;
    end
  end

  // Differences for the step update
  always @(posedge clk) begin
    if (phase == PHASE_INTERP && updating && count < {6'd0, half_active}) begin
      delta0 <= saturate17({solution[order[{count[2:0], 1'b0}]][15], solution[order[{count[2:0], 1'b0}]]} -
                           {feasible[order[{count[2:0], 1'b0}]][15], feasible[order[{count[2:0], 1'b0}]]});
      delta1 <= saturate17({solution[order[{count[2:0], 1'b1}]][15], solution[order[{count[2:0], 1'b1}]]} -
                           {feasible[order[{count[2:0], 1'b1}]][15], feasible[order[{count[2:0], 1'b1}]]});
    end
  end

  // Amplitudes in 1/16 count
  wire  [3:0] output_index = count[3:0] - 4'd1;
  wire [15:0] output_value = feasible[order[output_index[2:0]]];
  wire [19:0] output_shifted = (scale <= 4'd4) ? ({4'd0, output_value} << (3'd4 - scale[2:0])) :
                                                 ({4'd0, output_value} >> (scale - 4'd4));

  wire [3:0] output_column = column[order[output_index[2:0]]];
  wire       output_write  = (phase == PHASE_OUTPUT) && (count != 10'd0) && (count <= {6'd0, active});
  wire       output_clip   = |output_shifted[19:16];

  always @(posedge clk) begin
    for (index = 0; index < 16; index = index + 1) begin
      if (phase == PHASE_OUTPUT && count == 10'd0) begin
        amplitude[16 * index +: 16] <= 16'd0;
      end else if (output_write && output_column == index[3:0]) begin
        amplitude[16 * index +: 16] <= output_clip ? 16'hFFFF : output_shifted[15:0];
      end
    end
  end

  always @(posedge clk) begin
    if (phase == PHASE_OUTPUT && count == 10'd0) begin
      saturated <= window_saturated;
    end else if (output_write && output_clip) begin
      saturated <= 1'b1;
    end
  end

  // Divider
  fit_engine_divide u_divide (
    .clk         (clk),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .quotient    (divide_quotient)
  );

endmodule
