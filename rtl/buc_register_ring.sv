// ----------------------------------------------------------------------------
// buc_register_ring.sv : ring station, registers and clock crossings
// ----------------------------------------------------------------------------
module buc_register_ring #(
  parameter int LANES = 8
) (
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_start,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_start,
  output logic [15:0]           ring_out_data,
  input  logic                  bist_active,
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

  localparam int WIDTH = 23 * LANES + 3;

  // --------------------------------------------------------------------------
  // Core reset state in the ring domain
  // --------------------------------------------------------------------------
  logic core_running_seen;
  logic core_in_reset;

  buc_synchronizer u_core_reset_synchronizer (
    .clk      (ring_clk),
    .data_in  (rst_n),
    .data_out (core_running_seen)
  );

  assign core_in_reset = ~core_running_seen;

  // --------------------------------------------------------------------------
  // Station
  // --------------------------------------------------------------------------
  logic        write_strobe;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [9:0]  read_address;
  logic [31:0] read_data;

  buc_ring_station u_station (
    .ring_clk       (ring_clk),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .ring_out_data  (ring_out_data),
    .write_strobe   (write_strobe),
    .write_address  (write_address),
    .write_data     (write_data),
    .read_address   (read_address),
    .read_data      (read_data)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  logic [WIDTH-1:0]       shadow;
  logic                   shadow_valid;
  logic [16*LANES-1:0]    origin_x;
  logic [16*LANES-1:0]    origin_y;
  logic [16*LANES-1:0]    scale_x;
  logic [16*LANES-1:0]    scale_y;
  logic [LANES-1:0]       enable;
  logic [5*LANES-1:0]     register_written;
  logic [LANES-1:0]       arm_written;
  logic [LANES-1:0]       disarm_written;
  logic [LANES:0]         clear_written;

  buc_ring_registers #(
    .LANES (LANES)
  ) u_registers (
    .ring_clk            (ring_clk),
    .rst_n               (ring_rst_n),
    .write_strobe        (write_strobe),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_address        (read_address),
    .read_data           (read_data),
    .core_in_reset       (core_in_reset),
    .shadow_valid        (shadow_valid),
    .shadow_mbist_done   (shadow[0]),
    .shadow_loader_error (shadow[1]),
    .shadow_bist_active  (shadow[2]),
    .shadow_armed        (shadow[3 +: LANES]),
    .shadow_overrun      (shadow[3 + LANES +: LANES]),
    .shadow_parity_error (shadow[3 + 2*LANES +: LANES]),
    .shadow_mbist_fail   (shadow[3 + 3*LANES +: 4*LANES]),
    .shadow_drops        (shadow[3 + 7*LANES +: 16*LANES]),
    .origin_x            (origin_x),
    .origin_y            (origin_y),
    .scale_x             (scale_x),
    .scale_y             (scale_y),
    .enable              (enable),
    .register_written    (register_written),
    .arm_written         (arm_written),
    .disarm_written      (disarm_written),
    .clear_written       (clear_written)
  );

  // --------------------------------------------------------------------------
  // Transfer and snapshot, ring side
  // --------------------------------------------------------------------------
  logic                   transfer_request;
  logic [21:0]            transfer_payload;
  logic                   transfer_acknowledge;
  logic                   snapshot_request;
  logic                   snapshot_acknowledge;
  logic [WIDTH-1:0]       snapshot_data;

  buc_ring_transfer #(
    .LANES (LANES)
  ) u_transfer (
    .ring_clk             (ring_clk),
    .rst_n                (ring_rst_n),
    .core_in_reset        (core_in_reset),
    .origin_x             (origin_x),
    .origin_y             (origin_y),
    .scale_x              (scale_x),
    .scale_y              (scale_y),
    .enable               (enable),
    .register_written     (register_written),
    .arm_written          (arm_written),
    .disarm_written       (disarm_written),
    .clear_written        (clear_written),
    .transfer_request     (transfer_request),
    .transfer_payload     (transfer_payload),
    .transfer_acknowledge (transfer_acknowledge)
  );

  buc_ring_snapshot #(
    .WIDTH (WIDTH)
  ) u_snapshot (
    .ring_clk             (ring_clk),
    .rst_n                (ring_rst_n),
    .core_in_reset        (core_in_reset),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data),
    .shadow               (shadow),
    .shadow_valid         (shadow_valid)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  buc_core_control #(
    .LANES (LANES),
    .WIDTH (WIDTH)
  ) u_core_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bist_active          (bist_active),
    .transfer_request     (transfer_request),
    .transfer_payload     (transfer_payload),
    .transfer_acknowledge (transfer_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data),
    .mbist_done           (mbist_done),
    .loader_error         (loader_error),
    .armed_status         (armed_status),
    .overrun              (overrun),
    .lane_parity_error    (lane_parity_error),
    .mbist_fail           (mbist_fail),
    .drops                (drops),
    .cfg_write            (cfg_write),
    .cfg_address          (cfg_address),
    .cfg_data             (cfg_data),
    .lane_enable          (lane_enable),
    .lane_armed           (lane_armed),
    .clear_lanes          (clear_lanes),
    .clear_loader         (clear_loader)
  );

endmodule
