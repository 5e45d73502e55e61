// ----------------------------------------------------------------------------
// buc_core_control.sv : core side of the ring transfers and lane config
// ----------------------------------------------------------------------------
module buc_core_control #(
  parameter int LANES = 8,
  parameter int WIDTH = 187
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_active,
  input  logic                  transfer_request,
  input  logic [21:0]           transfer_payload,
  output logic                  transfer_acknowledge,
  input  logic                  snapshot_request,
  output logic                  snapshot_acknowledge,
  output logic [WIDTH-1:0]      snapshot_data,
  input  logic                  mbist_done,
  input  logic                  loader_error,
  input  logic [LANES-1:0]      armed_status,
  input  logic [LANES-1:0]      overrun,
  input  logic [LANES-1:0]      lane_parity_error,
  input  logic [4*LANES-1:0]    mbist_fail,
  input  logic [16*LANES-1:0]   drops,
  output logic [LANES-1:0]      cfg_write,
  output logic [3:0]            cfg_address,
  output logic [15:0]           cfg_data,
  output logic [LANES-1:0]      lane_enable,
  output logic [LANES-1:0]      lane_armed,
  output logic [LANES-1:0]      clear_lanes,
  output logic                  clear_loader
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] APPLY = 2'd1;
  localparam logic [1:0] WAIT  = 2'd2;
  localparam logic [1:0] ACK   = 2'd3;

  localparam logic [2:0] KIND_ENABLE = 3'd4;
  localparam logic [2:0] KIND_ARM    = 3'd5;
  localparam logic [2:0] KIND_DISARM = 3'd6;
  localparam logic [2:0] KIND_CLEAR  = 3'd7;

  localparam logic [3:0] ADDRESS_CLEAR = 4'd6;

  localparam logic [5:0] DRAIN_LAST = 6'd63;

  // --------------------------------------------------------------------------
  // Request synchronizers
  // --------------------------------------------------------------------------
  logic transfer_seen;
  logic snapshot_seen;

  buc_synchronizer u_transfer_synchronizer (
    .clk      (clk),
    .data_in  (transfer_request),
    .data_out (transfer_seen)
  );

  buc_synchronizer u_snapshot_synchronizer (
    .clk      (clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_seen)
  );

  // --------------------------------------------------------------------------
  // Transfer handshake
  // --------------------------------------------------------------------------
  // The payload is captured once per request and applied in the next cycle.
  // A DISARM holds its acknowledge for 64 cycles, so every pulse accepted
  // before pulse_ready fell has left the coordinate unit before the next copy.
  logic [1:0]  state;
  logic [1:0]  state_next;
  logic [5:0]  drain_count;
  logic [21:0] payload;
  logic [2:0]  kind;
  logic [2:0]  lane;
  logic [15:0] data;

  assign kind = payload[21:19];
  assign lane = payload[18:16];
  assign data = payload[15:0];

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (transfer_seen) begin
          state_next = APPLY;
        end
      end
      APPLY: begin
        state_next = (kind == KIND_DISARM) ? WAIT : ACK;
      end
      WAIT: begin
        if (!transfer_seen) begin
          state_next = IDLE;
        end else if (drain_count == DRAIN_LAST) begin
          state_next = ACK;
        end
      end
      default: begin
        if (!transfer_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state                <= IDLE;
      transfer_acknowledge <= 1'b0;
    end else begin
      state                <= state_next;
      transfer_acknowledge <= state_next == ACK;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT) begin
      drain_count <= drain_count + 6'd1;
    end else begin
      drain_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & transfer_seen) begin
      payload <= transfer_payload;
    end
  end

  // --------------------------------------------------------------------------
  // Apply
  // --------------------------------------------------------------------------
  logic             apply;
  logic             is_register;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] mask;
  logic [LANES-1:0] targets;

  assign apply       = state == APPLY;
  assign is_register = kind[2] == 1'b0;
  assign mask        = data[LANES-1:0];

  for (genvar target = 0; target < LANES; target++) begin : g_select
    assign lane_select[target] = lane == 3'(target);
  end

  // Enable and arm state stay in the top, so only origin, scale and CLEAR
  // go to the lanes
  always_comb begin
    if (is_register) begin
      targets = lane_select;
    end else if (kind == KIND_CLEAR) begin
      targets = mask;
    end else begin
      targets = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= '0;
    end else if (apply) begin
      cfg_write <= targets;
    end else begin
      cfg_write <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (apply) begin
      if (is_register) begin
        cfg_address <= {1'b0, kind};
        cfg_data    <= data;
      end else begin
        cfg_address <= ADDRESS_CLEAR;
        cfg_data    <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane state copies
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= '0;
    end else if (apply & (kind == KIND_ENABLE)) begin
      lane_enable <= (lane_enable & ~lane_select) | (lane_select & {LANES{data[0]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_armed <= '0;
    end else if (bist_active) begin
      lane_armed <= '0;
    end else if (apply & (kind == KIND_ARM)) begin
      lane_armed <= lane_armed | mask;
    end else if (apply & (kind == KIND_DISARM)) begin
      lane_armed <= lane_armed & ~mask;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_lanes  <= '0;
      clear_loader <= 1'b0;
    end else begin
      clear_lanes  <= (apply & (kind == KIND_CLEAR)) ? mask : '0;
      clear_loader <= apply & (kind == KIND_CLEAR) & data[8];
    end
  end

  // --------------------------------------------------------------------------
  // Status snapshot
  // --------------------------------------------------------------------------
  // Every status bit is captured at one edge and held until the ring side
  // has taken it, so no value is torn.
  logic [LANES-1:0] parity_error;
  logic             capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error <= '0;
    end else begin
      parity_error <= lane_parity_error;
    end
  end

  assign capture = snapshot_seen & ~snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_acknowledge <= snapshot_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      snapshot_data <= {drops, mbist_fail, parity_error, overrun, armed_status,
                        bist_active, loader_error, mbist_done};
    end
  end

endmodule
