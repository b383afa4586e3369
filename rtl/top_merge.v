// ============================================================================
// top_merge.v
// Time-ordered merge of the four record streams
// ============================================================================

module top_merge (
  input  wire         clk_merge,
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire [3:0]   rec_valid,
  input  wire [255:0] rec_data,
  input  wire [127:0] rec_stamp,
  input  wire [127:0] rec_horizon,
  output reg  [3:0]   rec_credit,
  input  wire [3:0]   fit_clk_en,
  input  wire [19:0]  offset,
  input  wire [8:0]   fifo_level,
  input  wire         fifo_ready,
  output wire         fifo_write,
  output reg  [63:0]  fifo_data,
  output wire         merge_need,
  input  wire [3:0]   merged_clear,
  output wire [127:0] merged
);

  wire [3:0]   filled;
  wire [127:0] head_stamp;
  wire [251:0] head_data;
  wire [127:0] operand;
  wire [15:0]  order_next;
  wire [3:0]   grant;
  wire [3:0]   take;
  wire         pop;

  reg  [127:0] horizon;
  reg  [15:0]  order;
  reg  [3:0]   order_filled;
  reg          order_valid;

  reg          pick_valid;
  reg  [62:0]  pick_data;
  reg          out_valid;

  // ==========================================================================
  // Receive FIFOs
  // ==========================================================================

  // Four entries each, one per credit, so a record always finds room. The
  // partition's parity bit is not kept, because the out stage forms it again.
  genvar stream;
  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : g_receive
      reg [94:0] slot [0:3];
      reg [1:0]  write_pointer;
      reg [1:0]  read_pointer;
      reg [2:0]  fill;

      always @(posedge clk_merge) begin
        if (rec_valid[stream]) begin
          slot[write_pointer] <= {rec_stamp[32*stream +: 32], rec_data[64*stream +: 63]};
        end
      end

      always @(posedge clk_merge or negedge rst_n) begin
        if (!rst_n) begin
          write_pointer <= 2'd0;
          read_pointer  <= 2'd0;
          fill          <= 3'd0;
        end else begin
          if (rec_valid[stream]) begin
            write_pointer <= write_pointer + 2'd1;
          end
          if (take[stream]) begin
            read_pointer <= read_pointer + 2'd1;
          end
          if (rec_valid[stream] && !take[stream]) begin
            fill <= fill + 3'd1;
          end else if (take[stream] && !rec_valid[stream]) begin
            fill <= fill - 3'd1;
          end
        end
      end

      assign filled[stream]                = fill != 3'd0;
      assign head_stamp[32*stream +: 32]   = slot[read_pointer][94:63];
      assign head_data[63*stream +: 63]    = slot[read_pointer][62:0];
    end
  endgenerate

  // Horizons are taken on the same edges as the records they follow
  always @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      horizon <= 128'd0;
    end else begin
      horizon <= rec_horizon;
    end
  end

  // ==========================================================================
  // Pairwise order
  // ==========================================================================

  // Stream i may leave before stream j when its head stamp is no later
  // than j's head, or than j's horizon when j is empty. Against a lower
  // stream it must be strictly earlier, so that ties go to the lower one.
  // Stamps are compared as signed 32-bit differences.
  genvar first;
  genvar second;
  generate
    for (second = 0; second < 4; second = second + 1) begin : g_operand
      assign operand[32*second +: 32] = filled[second] ? head_stamp[32*second +: 32] : horizon[32*second +: 32];
    end

    for (first = 0; first < 4; first = first + 1) begin : g_first
      for (second = 0; second < 4; second = second + 1) begin : g_second
        if (first == second) begin : g_self
          assign order_next[4*first + second] = 1'b1;
        end else if (second < first) begin : g_lower
          wire [31:0] difference;

          assign difference                   = head_stamp[32*first +: 32] - operand[32*second +: 32];
          assign order_next[4*first + second] = difference[31];
        end else begin : g_higher
          wire [31:0] difference;
          wire        equal;

          assign difference                   = head_stamp[32*first +: 32] - operand[32*second +: 32];
          assign equal                        = head_stamp[32*first +: 32] == operand[32*second +: 32];
          assign order_next[4*first + second] = difference[31] | equal;
        end
      end
    end
  endgenerate

  // A decision holds only while no record has left since it was taken.
  // Arrivals cannot spoil it, because a new record is never earlier than
  // the horizon that the decision used. The first decision after reset
  // sees the horizons' reset value, but every FIFO is still empty then.
  always @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      order        <= 16'd0;
      order_filled <= 4'd0;
      order_valid  <= 1'b0;
    end else begin
      order        <= order_next;
      order_filled <= filled;
      order_valid  <= ~pop;
    end
  end

  // ==========================================================================
  // Selection
  // ==========================================================================

  wire [9:0] occupancy;
  reg        room;
  wire       out_free;
  wire       pick_move;

  assign occupancy = {1'b0, fifo_level} + {9'd0, pick_valid} + {9'd0, out_valid};
  assign out_free  = ~out_valid | fifo_write;
  assign pick_move = pick_valid & out_free;

  // Room is registered, so the level compare stays off the pop and the fill
  // counters. It lags by a cycle, in which one pop may add one record, so it
  // keeps one entry free and falls with 255 records held or on their way.
  always @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= occupancy < 10'd255;
    end
  end

  generate
    for (first = 0; first < 4; first = first + 1) begin : g_grant
      assign grant[first] = order_valid & order_filled[first] & (&order[4*first +: 4]);
    end
  endgenerate

  // A record leaves at most every other cycle, because the decision after
  // it is dropped. The pick stage has normally emptied by then, so the pop
  // need not wait on the FIFO write.
  assign pop  = (|grant) & room & ~pick_valid;
  assign take = pop ? grant : 4'd0;

  always @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      rec_credit <= 4'd0;
    end else begin
      rec_credit <= take;
    end
  end

  // ==========================================================================
  // Output stages
  // ==========================================================================

  wire [62:0] taken_data;
  wire [19:0] frame;
  wire        parity;

  assign taken_data = ({63{grant[0]}} & head_data[62:0])
                    | ({63{grant[1]}} & head_data[125:63])
                    | ({63{grant[2]}} & head_data[188:126])
                    | ({63{grant[3]}} & head_data[251:189]);

  always @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pop | (pick_valid & ~pick_move);
    end
  end

  // Loaded in every cycle while empty, so that the enable stays off the
  // grant path
  always @(posedge clk_merge) begin
    if (!pick_valid) begin
      pick_data <= taken_data;
    end
  end

  // Reported frame number and new parity
  assign frame  = pick_data[19:0] + offset;
  assign parity = ^{pick_data[62:20], frame};

  always @(posedge clk_merge or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pick_move | (out_valid & ~fifo_write);
    end
  end

  always @(posedge clk_merge) begin
    if (pick_move) begin
      fifo_data <= {parity, pick_data[62:20], frame};
    end
  end

  assign fifo_write = out_valid & fifo_ready;

  assign merge_need = (|fit_clk_en) | (|filled) | pick_valid | out_valid;

  // ==========================================================================
  // Merged counters
  // ==========================================================================

  // The credit register is high for exactly one clk_core cycle per record
  generate
    for (stream = 0; stream < 4; stream = stream + 1) begin : g_count
      reg [31:0] count;

      always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
          count <= 32'd0;
        end else if (merged_clear[stream]) begin
          count <= 32'd0;
        end else if (rec_credit[stream]) begin
          count <= count + 32'd1;
        end
      end

      assign merged[32*stream +: 32] = count;
    end
  endgenerate

endmodule
