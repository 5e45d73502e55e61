// ----------------------------------------------------------------------------
// buc_ring_registers.sv : ring register file and read multiplexer
// ----------------------------------------------------------------------------
module buc_ring_registers #(
  parameter int LANES = 8
) (
  input  logic                  ring_clk,
  input  logic                  rst_n,
  input  logic                  write_strobe,
  input  logic [9:0]            write_address,
  input  logic [31:0]           write_data,
  input  logic [9:0]            read_address,
  output logic [31:0]           read_data,
  input  logic                  core_in_reset,
  input  logic                  shadow_valid,
  input  logic                  shadow_mbist_done,
  input  logic                  shadow_loader_error,
  input  logic                  shadow_bist_active,
  input  logic [LANES-1:0]      shadow_armed,
  input  logic [LANES-1:0]      shadow_overrun,
  input  logic [LANES-1:0]      shadow_parity_error,
  input  logic [4*LANES-1:0]    shadow_mbist_fail,
  input  logic [16*LANES-1:0]   shadow_drops,
  output logic [16*LANES-1:0]   origin_x,
  output logic [16*LANES-1:0]   origin_y,
  output logic [16*LANES-1:0]   scale_x,
  output logic [16*LANES-1:0]   scale_y,
  output logic [LANES-1:0]      enable,
  output logic [5*LANES-1:0]    register_written,
  output logic [LANES-1:0]      arm_written,
  output logic [LANES-1:0]      disarm_written,
  output logic [LANES:0]        clear_written
);

  localparam logic [31:0] IDENTITY      = 32'h4255_4300 | 32'(LANES);
  localparam logic [15:0] SCALE_DEFAULT = 16'h0800;

  localparam logic [9:0] ADDRESS_ID      = 10'h000;
  localparam logic [9:0] ADDRESS_SCRATCH = 10'h001;
  localparam logic [9:0] ADDRESS_ARM     = 10'h004;
  localparam logic [9:0] ADDRESS_DISARM  = 10'h005;
  localparam logic [9:0] ADDRESS_CLEAR   = 10'h006;
  localparam logic [9:0] ADDRESS_STATUS  = 10'h008;
  localparam logic [9:0] ADDRESS_MBIST   = 10'h009;
  localparam logic [9:0] ADDRESS_DROPS   = 10'h010;
  localparam logic [9:0] ADDRESS_LANE    = 10'h100;

  // --------------------------------------------------------------------------
  // Scratch register and commands
  // --------------------------------------------------------------------------
  logic [31:0] scratch;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_strobe & (write_address == ADDRESS_SCRATCH)) begin
      scratch <= write_data;
    end
  end

  assign arm_written    = (write_strobe & (write_address == ADDRESS_ARM)) ? write_data[LANES-1:0] : '0;
  assign disarm_written = (write_strobe & (write_address == ADDRESS_DISARM)) ? write_data[LANES-1:0] : '0;
  assign clear_written  = (write_strobe & (write_address == ADDRESS_CLEAR)) ? {write_data[8], write_data[LANES-1:0]} : '0;

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam logic [9:0] BASE = ADDRESS_LANE + 10'(16 * lane);

    logic        lane_write;
    logic [15:0] origin_x_q;
    logic [15:0] origin_y_q;
    logic [15:0] scale_x_q;
    logic [15:0] scale_y_q;
    logic        enable_q;

    assign lane_write = write_strobe & (write_address[9:4] == BASE[9:4]);

    for (genvar kind = 0; kind < 5; kind++) begin : g_kind
      assign register_written[kind*LANES + lane] = lane_write & (write_address[3:0] == 4'(kind));
    end

    always_ff @(posedge ring_clk) begin
      if (!rst_n) begin
        origin_x_q <= '0;
        origin_y_q <= '0;
        scale_x_q  <= SCALE_DEFAULT;
        scale_y_q  <= SCALE_DEFAULT;
        enable_q   <= 1'b0;
      end else begin
        if (register_written[0*LANES + lane]) begin
          origin_x_q <= write_data[15:0];
        end
        if (register_written[1*LANES + lane]) begin
          origin_y_q <= write_data[15:0];
        end
        if (register_written[2*LANES + lane]) begin
          scale_x_q <= write_data[15:0];
        end
        if (register_written[3*LANES + lane]) begin
          scale_y_q <= write_data[15:0];
        end
        if (register_written[4*LANES + lane]) begin
          enable_q <= write_data[0];
        end
      end
    end

    assign origin_x[16*lane +: 16] = origin_x_q;
    assign origin_y[16*lane +: 16] = origin_y_q;
    assign scale_x[16*lane +: 16]  = scale_x_q;
    assign scale_y[16*lane +: 16]  = scale_y_q;
    assign enable[lane]            = enable_q;
  end

  // --------------------------------------------------------------------------
  // Status words
  // --------------------------------------------------------------------------
  // Core status reads as zero until a snapshot taken after the last core
  // reset has arrived.
  logic        status_valid;
  logic [7:0]  armed_field;
  logic [7:0]  overrun_field;
  logic [7:0]  parity_field;
  logic [31:0] status_word;
  logic [31:0] mbist_word;

  // The shadow flag clears one edge after the core reset is seen, so the
  // reset state itself masks the fields in that edge
  assign status_valid  = shadow_valid & ~core_in_reset;
  assign armed_field   = 8'(shadow_armed);
  assign overrun_field = 8'(shadow_overrun);
  assign parity_field  = 8'(shadow_parity_error);

  assign status_word = {{parity_field, overrun_field, armed_field, 2'b00,
                         shadow_bist_active, shadow_loader_error, |shadow_mbist_fail, shadow_mbist_done,
                         1'b0, 1'b0} & {32{status_valid}}} |
                       {30'd0, status_valid, core_in_reset};
  assign mbist_word  = 32'(shadow_mbist_fail) & {32{status_valid}};

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    if (read_address == ADDRESS_ID) begin
      read_data = IDENTITY;
    end
    if (read_address == ADDRESS_SCRATCH) begin
      read_data = scratch;
    end
    if (read_address == ADDRESS_STATUS) begin
      read_data = status_word;
    end
    if (read_address == ADDRESS_MBIST) begin
      read_data = mbist_word;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_address == ADDRESS_DROPS + 10'(lane)) begin
        read_data = {16'd0, shadow_drops[16*lane +: 16] & {16{status_valid}}};
      end
      if (read_address == ADDRESS_LANE + 10'(16 * lane)) begin
        read_data = {16'd0, origin_x[16*lane +: 16]};
      end
      if (read_address == ADDRESS_LANE + 10'(16 * lane + 1)) begin
        read_data = {16'd0, origin_y[16*lane +: 16]};
      end
      if (read_address == ADDRESS_LANE + 10'(16 * lane + 2)) begin
        read_data = {16'd0, scale_x[16*lane +: 16]};
      end
      if (read_address == ADDRESS_LANE + 10'(16 * lane + 3)) begin
        read_data = {16'd0, scale_y[16*lane +: 16]};
      end
      if (read_address == ADDRESS_LANE + 10'(16 * lane + 4)) begin
        read_data = {31'd0, enable[lane]};
      end
    end
  end

endmodule
