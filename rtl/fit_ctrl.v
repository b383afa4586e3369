// ============================================================================
// fit_ctrl.v
// Control port, counters and clock request
// ============================================================================

module fit_ctrl (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cfg_req,
  input  wire         cfg_we,
  input  wire [11:0]  cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output reg          cfg_ack,
  output reg  [31:0]  cfg_rdata,
  output wire         ingest_write,
  output wire [4:0]   ingest_address,
  output wire [11:0]  ingest_data,
  input  wire [11:0]  ingest_read_data,
  output reg  [15:0]  min_gradient,
  output reg  [15:0]  min_amplitude,
  output reg  [4:0]   change_limit,
  input  wire         trigger_accepted,
  input  wire         trigger_dropped,
  input  wire [7:0]   queue_level,
  input  wire         rec_sent,
  input  wire         fit_done,
  input  wire [15:0]  fit_cycles,
  input  wire         fit_limited,
  input  wire         need_clock,
  input  wire         engine_busy,
  input  wire         output_busy,
  output reg          tpl_req,
  output wire         tpl_we,
  output wire [7:0]   tpl_addr,
  output wire [31:0]  tpl_wdata,
  input  wire         tpl_ack,
  input  wire [31:0]  tpl_rdata,
  output reg          fit_clk_en,
  output reg          acknowledge,
  output reg          clock_request
);

  // Least gradient of 20 counts, in 1/16 count
  localparam [15:0] MIN_GRADIENT_RESET = 16'd320;

  // Enough changes for 16 adds, so the active set can fill
  localparam [4:0]  CHANGE_LIMIT_RESET = 5'd16;
  localparam [4:0]  CHANGE_LIMIT_MAX   = 5'd16;

  localparam [1:0] TEMPLATE_IDLE    = 2'd0;
  localparam [1:0] TEMPLATE_WAIT    = 2'd1;
  localparam [1:0] TEMPLATE_REQUEST = 2'd2;
  localparam [1:0] TEMPLATE_RELEASE = 2'd3;

  // ==========================================================================
  // Port registers and copies
  // ==========================================================================

  // The port registers stand beside their pins in the north gap, 1.4 mm
  // from the rest of this unit, so each feeds only a plain copy here, and
  // every decode reads the copies.
  reg        req_port;
  reg        we_port;
  reg [11:0] addr_port;
  reg [31:0] wdata_port;
  reg        access_request;
  reg        access_write;
  reg [11:0] access_address;
  reg [31:0] access_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_port       <= 1'b0;
      we_port        <= 1'b0;
      addr_port      <= 12'd0;
      wdata_port     <= 32'd0;
      access_request <= 1'b0;
      access_write   <= 1'b0;
      access_address <= 12'd0;
      access_data    <= 32'd0;
    end else begin
      req_port       <= cfg_req;
      we_port        <= cfg_we;
      addr_port      <= cfg_addr;
      wdata_port     <= cfg_wdata;
      access_request <= req_port;
      access_write   <= we_port;
      access_address <= addr_port;
      access_data    <= wdata_port;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  reg  [1:0] template_state;
  reg        ingest_first;
  reg        ingest_second;
  wire       start;
  wire       is_ingest;
  wire       is_template;
  wire       ingest_access;
  wire       register_access;
  wire       register_write;

  // A request is taken once, in the cycle after it is seen with the
  // acknowledge low and no template or ingest access still under way.
  assign start           = access_request & ~acknowledge & (template_state == TEMPLATE_IDLE) &
                           ~ingest_first & ~ingest_second;
  assign is_ingest       = access_address[11:5] == 7'h00;
  assign is_template     = access_address[11:8] == 4'h1;
  assign ingest_access   = start & is_ingest;
  assign register_access = start & ~is_template & ~is_ingest;
  assign register_write  = register_access & access_write;

  wire write_min_gradient;
  wire write_min_amplitude;
  wire write_change_limit;
  wire clear_triggers;
  wire clear_dropped;
  wire clear_fits;
  wire clear_records;
  wire clear_limited;
  wire clear_longest;

  assign write_min_gradient  = register_write & (access_address == 12'h020);
  assign write_min_amplitude = register_write & (access_address == 12'h021);
  assign write_change_limit  = register_write & (access_address == 12'h023);
  assign clear_triggers      = register_write & (access_address == 12'h030);
  assign clear_dropped       = register_write & (access_address == 12'h031);
  assign clear_fits          = register_write & (access_address == 12'h032);
  assign clear_records       = register_write & (access_address == 12'h033);
  assign clear_limited       = register_write & (access_address == 12'h034);
  assign clear_longest       = register_write & (access_address == 12'h035);

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Writes above the largest limit store the largest
  wire [4:0] change_limit_written;

  assign change_limit_written = (access_data[4:0] > CHANGE_LIMIT_MAX) ? CHANGE_LIMIT_MAX : access_data[4:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_gradient  <= MIN_GRADIENT_RESET;
      min_amplitude <= 16'd16;
      change_limit  <= CHANGE_LIMIT_RESET;
    end else begin
      if (write_min_gradient) begin
        min_gradient <= access_data[15:0];
      end
      if (write_min_amplitude) begin
        min_amplitude <= access_data[15:0];
      end
      if (write_change_limit) begin
        change_limit <= change_limit_written;
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // A write clears a counter and wins over an event in the same cycle
  reg [31:0] triggers;
  reg [31:0] dropped;
  reg [31:0] fits;
  reg [31:0] records;
  reg [31:0] limited;
  reg [15:0] longest;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triggers <= 32'd0;
    end else if (clear_triggers) begin
      triggers <= 32'd0;
    end else if (trigger_accepted) begin
      triggers <= triggers + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 32'd0;
    end else if (clear_dropped) begin
      dropped <= 32'd0;
    end else if (trigger_dropped) begin
      dropped <= dropped + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fits <= 32'd0;
    end else if (clear_fits) begin
      fits <= 32'd0;
    end else if (fit_done) begin
      fits <= fits + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      records <= 32'd0;
    end else if (clear_records) begin
      records <= 32'd0;
    end else if (rec_sent) begin
      records <= records + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limited <= 32'd0;
    end else if (clear_limited) begin
      limited <= 32'd0;
    end else if (fit_done & fit_limited) begin
      limited <= limited + 32'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      longest <= 16'd0;
    end else if (clear_longest) begin
      longest <= 16'd0;
    end else if (fit_done & (fit_cycles > longest)) begin
      longest <= fit_cycles;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  reg [31:0] register_value;

  always @(*) begin
    case (access_address)
      12'h020: register_value = {16'd0, min_gradient};
      12'h021: register_value = {16'd0, min_amplitude};
      12'h023: register_value = {27'd0, change_limit};
      12'h030: register_value = triggers;
      12'h031: register_value = dropped;
      12'h032: register_value = fits;
      12'h033: register_value = records;
      12'h034: register_value = limited;
      12'h035: register_value = {16'd0, longest};
      12'h036: register_value = {24'd0, queue_level};
      default: register_value = 32'd0;
    endcase
  end

  // ==========================================================================
  // Pedestal and threshold access
  // ==========================================================================

  // The ingest bus stage registers the access, the setting is written one
  // edge later, and its read data returns through the stage one edge after
  // that.
  assign ingest_write   = ingest_access & access_write;
  assign ingest_address = access_address[4:0];
  assign ingest_data    = access_data[11:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ingest_first  <= 1'b0;
      ingest_second <= 1'b0;
    end else begin
      ingest_first  <= ingest_access;
      ingest_second <= ingest_first;
    end
  end

  // ==========================================================================
  // Template access
  // ==========================================================================

  // The template memory is on clk_fit. The request waits until the clock
  // request has been high for four cycles, that is fit_clk_en for three, so
  // the root gate is open when it arrives.
  reg  [2:0] clock_age;
  wire       template_start;
  wire       clock_open;

  assign template_start = start & is_template;
  assign clock_open     = clock_age == 3'd4;
  assign tpl_we         = access_write;
  assign tpl_addr       = access_address[7:0];
  assign tpl_wdata      = access_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_age <= 3'd0;
    end else if (!clock_request) begin
      clock_age <= 3'd0;
    end else if (!clock_open) begin
      clock_age <= clock_age + 3'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      template_state <= TEMPLATE_IDLE;
      tpl_req        <= 1'b0;
    end else begin
      case (template_state)
        TEMPLATE_IDLE: begin
          if (template_start) begin
            template_state <= TEMPLATE_WAIT;
          end
        end

        TEMPLATE_WAIT: begin
          if (clock_open) begin
            template_state <= TEMPLATE_REQUEST;
            tpl_req        <= 1'b1;
          end
        end

        TEMPLATE_REQUEST: begin
          if (tpl_ack) begin
            template_state <= TEMPLATE_RELEASE;
            tpl_req        <= 1'b0;
          end
        end

        default: begin
          if (!tpl_ack) begin
            template_state <= TEMPLATE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Acknowledge
  // ==========================================================================

  wire       template_done;
  reg [31:0] read_data;

  assign template_done = (template_state == TEMPLATE_REQUEST) & tpl_ack;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      read_data   <= 32'd0;
    end else if (register_access) begin
      acknowledge <= 1'b1;
      read_data   <= register_value;
    end else if (ingest_second) begin
      acknowledge <= 1'b1;
      read_data   <= {20'd0, ingest_read_data};
    end else if (template_done) begin
      acknowledge <= 1'b1;
      read_data   <= tpl_rdata;
    end else if (!access_request) begin
      acknowledge <= 1'b0;
    end
  end

  // The port registers beside the pins take plain copies
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= acknowledge;
      cfg_rdata <= read_data;
    end
  end

  // ==========================================================================
  // Clock request
  // ==========================================================================

  // The request is formed here and copied into fit_clk_en beside its pin.
  // Its three cycles of hold and the copy keep fit_clk_en high for four
  // cycles after the last need, so that every one-cycle pulse from a clk_fit
  // register is cleared by a later clk_fit edge.
  reg  [1:0] hold;
  wire       need;

  assign need = need_clock | engine_busy | output_busy | (template_state != TEMPLATE_IDLE);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold          <= 2'd0;
      clock_request <= 1'b0;
      fit_clk_en    <= 1'b0;
    end else begin
      if (need) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
      clock_request <= need | (hold != 2'd0);
      fit_clk_en    <= clock_request;
    end
  end

endmodule
