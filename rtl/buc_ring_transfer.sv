// ----------------------------------------------------------------------------
// buc_ring_transfer.sv : ring side of the register and command transfer
// ----------------------------------------------------------------------------
module buc_ring_transfer #(
  parameter int LANES = 8
) (
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  core_in_reset,
  input  logic [16*LANES-1:0]   origin_x,
  input  logic [16*LANES-1:0]   origin_y,
  input  logic [16*LANES-1:0]   scale_x,
  input  logic [16*LANES-1:0]   scale_y,
  input  logic [LANES-1:0]      enable,
  input  logic [5*LANES-1:0]    register_written,
  input  logic [LANES-1:0]      arm_written,
  input  logic [LANES-1:0]      disarm_written,
  input  logic [LANES:0]        clear_written,
  output logic                  transfer_request,
  output logic [21:0]           transfer_payload,
  input  logic                  transfer_acknowledge
);

  localparam logic [2:0] KIND_ARM    = 3'd5;
  localparam logic [2:0] KIND_DISARM = 3'd6;
  localparam logic [2:0] KIND_CLEAR  = 3'd7;

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------
  logic acknowledge_seen;

  buc_synchronizer u_acknowledge_synchronizer (
    .clk      (ring_clk),
    .data_in  (transfer_acknowledge),
    .data_out (acknowledge_seen)
  );

  // --------------------------------------------------------------------------
  // Pending copies and commands
  // --------------------------------------------------------------------------
  // Registers are marked for copying, indexed kind * LANES + lane. Commands
  // gather as lane masks until they are sent.
  logic [5*LANES-1:0] dirty;
  logic [LANES-1:0]   arm_pending;
  logic [LANES-1:0]   disarm_pending;
  logic [LANES:0]     clear_pending;

  // --------------------------------------------------------------------------
  // Selection
  // --------------------------------------------------------------------------
  // A DISARM goes first, so no copy written after it can reach an armed lane.
  // An ARM waits until no register copy is pending.
  logic [2:0]         pick_kind;
  logic [2:0]         pick_lane;
  logic [15:0]        pick_value;
  logic [5*LANES-1:0] pick_mask;
  logic [2:0]         send_kind;
  logic [2:0]         send_lane;
  logic [15:0]        send_data;
  logic               work;
  logic               start;
  logic               send_disarm;
  logic               send_clear;
  logic               send_register;
  logic               send_arm;

  always_comb begin
    pick_kind = 3'd0;
    pick_lane = 3'd0;
    pick_mask = '0;
    for (int kind = 4; kind >= 0; kind--) begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (dirty[kind*LANES + lane]) begin
          pick_kind = 3'(kind);
          pick_lane = 3'(lane);
          pick_mask = (5*LANES)'(1) << (kind*LANES + lane);
        end
      end
    end
  end

  always_comb begin
    case (pick_kind)
      3'd0:    pick_value = origin_x[16*pick_lane +: 16];
      3'd1:    pick_value = origin_y[16*pick_lane +: 16];
      3'd2:    pick_value = scale_x[16*pick_lane +: 16];
      3'd3:    pick_value = scale_y[16*pick_lane +: 16];
      default: pick_value = {15'd0, enable[pick_lane]};
    endcase
  end

  assign work          = (|dirty) | (|arm_pending) | (|disarm_pending) | (|clear_pending);
  assign start         = ~transfer_request & ~acknowledge_seen & ~core_in_reset & work;
  assign send_disarm   = |disarm_pending;
  assign send_clear    = ~send_disarm & (|clear_pending);
  assign send_register = ~send_disarm & ~send_clear & (|dirty);
  assign send_arm      = ~send_disarm & ~send_clear & ~send_register;

  always_comb begin
    if (send_disarm) begin
      send_kind = KIND_DISARM;
      send_lane = 3'd0;
      send_data = 16'(disarm_pending);
    end else if (send_clear) begin
      send_kind = KIND_CLEAR;
      send_lane = 3'd0;
      send_data = 16'({clear_pending[LANES], 8'(clear_pending[LANES-1:0])});
    end else if (send_register) begin
      send_kind = pick_kind;
      send_lane = pick_lane;
      send_data = pick_value;
    end else begin
      send_kind = KIND_ARM;
      send_lane = 3'd0;
      send_data = 16'(arm_pending);
    end
  end

  // --------------------------------------------------------------------------
  // Pending state
  // --------------------------------------------------------------------------
  // After a ring reset every lane is disarmed and every register copied with
  // its default. While the core is in reset every register is marked again
  // and commands are dropped.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      dirty          <= '1;
      arm_pending    <= '0;
      disarm_pending <= '1;
      clear_pending  <= '0;
    end else if (core_in_reset) begin
      dirty          <= '1;
      arm_pending    <= '0;
      disarm_pending <= '0;
      clear_pending  <= '0;
    end else begin
      dirty          <= (dirty & ~((start & send_register) ? pick_mask : '0)) | register_written;
      arm_pending    <= ((start & send_arm) ? '0 : arm_pending & ~disarm_written) | arm_written;
      disarm_pending <= ((start & send_disarm) ? '0 : disarm_pending) | disarm_written;
      clear_pending  <= ((start & send_clear) ? '0 : clear_pending) | clear_written;
    end
  end

  // --------------------------------------------------------------------------
  // Four-phase handshake
  // --------------------------------------------------------------------------
  // The payload is loaded with the request and held until the next one. A
  // core reset seen here withdraws the request.
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      transfer_request <= 1'b0;
    end else begin
      transfer_request <= (transfer_request | start) & ~acknowledge_seen & ~core_in_reset;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      transfer_payload <= {send_kind, send_lane, send_data};
    end
  end

endmodule
