// ----------------------------------------------------------------------------
// buc_lane_config.sv : lane origin and scale registers
// ----------------------------------------------------------------------------
module buc_lane_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_address,
  input  logic [15:0] cfg_data,
  output logic [15:0] origin_x,
  output logic [15:0] origin_y,
  output logic [15:0] scale_x,
  output logic [15:0] scale_y,
  output logic        clear_parity
);

  localparam logic [3:0]  ADDRESS_ORIGIN_X = 4'd0;
  localparam logic [3:0]  ADDRESS_ORIGIN_Y = 4'd1;
  localparam logic [3:0]  ADDRESS_SCALE_X  = 4'd2;
  localparam logic [3:0]  ADDRESS_SCALE_Y  = 4'd3;
  localparam logic [3:0]  ADDRESS_CLEAR    = 4'd6;
  localparam logic [15:0] SCALE_DEFAULT    = 16'h0800;

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic        write_q;
  logic [3:0]  address_q;
  logic [15:0] data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= cfg_address;
    data_q    <= cfg_data;
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic write_origin_x;
  logic write_origin_y;
  logic write_scale_x;
  logic write_scale_y;

  assign write_origin_x = write_q & (address_q == ADDRESS_ORIGIN_X);
  assign write_origin_y = write_q & (address_q == ADDRESS_ORIGIN_Y);
  assign write_scale_x  = write_q & (address_q == ADDRESS_SCALE_X);
  assign write_scale_y  = write_q & (address_q == ADDRESS_SCALE_Y);
  assign clear_parity   = write_q & (address_q == ADDRESS_CLEAR);

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      origin_x <= '0;
      origin_y <= '0;
      scale_x  <= SCALE_DEFAULT;
      scale_y  <= SCALE_DEFAULT;
    end else begin
      if (write_origin_x) begin
        origin_x <= data_q;
      end
      if (write_origin_y) begin
        origin_y <= data_q;
      end
      if (write_scale_x) begin
        scale_x <= data_q;
      end
      if (write_scale_y) begin
        scale_y <= data_q;
      end
    end
  end

endmodule
