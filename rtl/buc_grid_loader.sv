// ----------------------------------------------------------------------------
// buc_grid_loader.sv : knot stream loader with header check and credits
// ----------------------------------------------------------------------------
module buc_grid_loader #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_active,
  input  logic                error_clear,
  input  logic [63:0]         grid_tdata,
  input  logic                grid_tvalid,
  input  logic                grid_tuser,
  input  logic                grid_tlast,
  output logic                grid_tready,
  input  logic [LANES-1:0]    knot_credit,
  output logic [LANES-1:0]    knot_valid,
  output logic [9:0]          knot_index,
  output logic [63:0]         knot_data,
  output logic                loader_error
);

  localparam logic [1:0] SYNC    = 2'd0;
  localparam logic [1:0] IDLE    = 2'd1;
  localparam logic [1:0] LOAD    = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [2:0]  lane;
  logic [9:0]  index;
  logic [10:0] remaining;
  logic        ready_status;

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------
  logic [3:0]  header_lane;
  logic [9:0]  header_first;
  logic [10:0] header_count;
  logic [11:0] header_end;
  logic        header_good;

  assign header_lane  = grid_tdata[3:0];
  assign header_first = grid_tdata[13:4];
  assign header_count = grid_tdata[24:14];
  assign header_end   = {2'b00, header_first} + {1'b0, header_count};
  assign header_good  = (header_lane < 4'(LANES)) &
                        (grid_tdata[63:25] == '0) &
                        (header_count != '0) &
                        (header_end <= 12'd1024);

  // --------------------------------------------------------------------------
  // Beat handling
  // --------------------------------------------------------------------------
  logic accept;
  logic last_knot;
  logic start_packet;
  logic write_knot;
  logic error_event;

  assign accept    = grid_tvalid & grid_tready;
  assign last_knot = remaining == 11'd1;

  always_comb begin
    state_next   = state;
    start_packet = 1'b0;
    write_knot   = 1'b0;
    error_event  = 1'b0;
    if (accept) begin
      case (state)
        SYNC, IDLE: begin
          if (grid_tuser & header_good & ~grid_tlast) begin
            state_next   = LOAD;
            start_packet = 1'b1;
          end else if (grid_tuser | (state == IDLE)) begin
            state_next  = grid_tlast ? IDLE : DISCARD;
            error_event = 1'b1;
          end
        end
        LOAD: begin
          if (grid_tuser) begin
            state_next  = grid_tlast ? IDLE : DISCARD;
            error_event = 1'b1;
          end else begin
            write_knot  = 1'b1;
            error_event = last_knot ^ grid_tlast;
            if (grid_tlast) begin
              state_next = IDLE;
            end else if (last_knot) begin
              state_next = DISCARD;
            end
          end
        end
        default: begin
          if (grid_tlast) begin
            state_next = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SYNC;
    end else begin
      state <= state_next;
    end
  end

  // Lane and count are loaded by every header taken, good or not, because
  // only the state decides whether they are used. This keeps the header
  // check off their enables.
  always_ff @(posedge clk) begin
    if (accept & grid_tuser) begin
      lane      <= header_lane[2:0];
      remaining <= header_count;
    end else if (write_knot) begin
      remaining <= remaining - 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loader_error <= 1'b0;
    end else if (error_event) begin
      loader_error <= 1'b1;
    end else if (error_clear) begin
      loader_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // A spent credit is taken off the count one cycle later, so the count
  // arithmetic stays off the grid_tvalid path. The figures below subtract
  // the spend that is still pending.
  logic [LANES-1:0] credit_return;
  logic [LANES-1:0] spend;
  logic [LANES-1:0] spend_pending;
  logic [LANES-1:0] available;
  logic [LANES-1:0] available_after_spend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      spend_pending <= '0;
    end else begin
      credit_return <= knot_credit;
      spend_pending <= spend;
    end
  end

  for (genvar target = 0; target < LANES; target++) begin : g_credit
    logic [2:0] count;
    logic [2:0] usable;

    assign spend[target]                 = write_knot & (lane == 3'(target));
    assign usable                        = count - {2'b00, spend_pending[target]};
    assign available[target]             = (usable != 3'd0) | credit_return[target];
    assign available_after_spend[target] = (usable > 3'd1) | credit_return[target];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= 3'd4;
      end else begin
        count <= usable + {2'b00, credit_return[target]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready status
  // --------------------------------------------------------------------------
  // The status is computed for the state after this cycle's beat, so a lane
  // out of credits stops the stream before its next knot. Credit figures come
  // from registers, and the beat only selects among them.
  logic ready_quiet;
  logic ready_knot;
  logic ready_header;
  logic ready_next;

  assign ready_quiet  = (state != LOAD) | available[lane];
  assign ready_knot   = (state != LOAD) | grid_tlast | last_knot | available_after_spend[lane];
  assign ready_header = ((state != SYNC) & (state != IDLE)) | grid_tlast | ~header_good | available[header_lane[2:0]];

  always_comb begin
    if (!accept) begin
      ready_next = ready_quiet;
    end else if (grid_tuser) begin
      ready_next = ready_header;
    end else begin
      ready_next = ready_knot;
    end
  end

  // During reset the status takes its value for the SYNC state, so the
  // stream opens in the first cycle after the reset register is released.
  // Until then the reset register itself holds grid_tready low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_status <= ~bist_active;
    end else begin
      ready_status <= ~bist_active & ready_next;
    end
  end

  assign grid_tready = ready_status & rst_n;

  // --------------------------------------------------------------------------
  // Knot write bus
  // --------------------------------------------------------------------------
  // The beat is registered at the port and written one cycle after it was
  // taken, which keeps the wide loads off the grid_tvalid path.
  logic [63:0]      beat_data;
  logic             beat_start;
  logic             beat_write;
  logic [LANES-1:0] beat_target;

  always_ff @(posedge clk) begin
    beat_data <= grid_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_start <= 1'b0;
      beat_write <= 1'b0;
    end else begin
      beat_start <= start_packet;
      beat_write <= write_knot;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      index <= beat_data[13:4];
    end else if (beat_write) begin
      index <= index + 10'd1;
    end
  end

  // A header taken in this cycle changes the lane only at the next edge, so
  // the lane register still names the lane of the knot taken before.
  for (genvar target = 0; target < LANES; target++) begin : g_knot
    assign beat_target[target] = beat_write & (lane == 3'(target));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      knot_valid <= '0;
    end else begin
      knot_valid <= beat_target;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      knot_index <= index;
      knot_data  <= beat_data;
    end
  end

endmodule
