// ----------------------------------------------------------------------------
// buc_pulse_distribution.sv : west port registers and spine stages to lanes
// ----------------------------------------------------------------------------
module buc_pulse_distribution #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_enable,
  input  logic [LANES-1:0]      lane_armed,
  input  logic                  bist_active,
  input  logic [LANES-1:0]      pulse_valid,
  input  logic [16*LANES-1:0]   pulse_x,
  input  logic [16*LANES-1:0]   pulse_y,
  input  logic [12*LANES-1:0]   pulse_red,
  input  logic [12*LANES-1:0]   pulse_green,
  input  logic [12*LANES-1:0]   pulse_blue,
  output logic [LANES-1:0]      pulse_ready,
  output logic [LANES-1:0]      ready_status,
  output logic [LANES-1:0]      lane_pulse_valid,
  output logic [16*LANES-1:0]   lane_pulse_x,
  output logic [16*LANES-1:0]   lane_pulse_y,
  output logic [12*LANES-1:0]   lane_pulse_red,
  output logic [12*LANES-1:0]   lane_pulse_green,
  output logic [12*LANES-1:0]   lane_pulse_blue
);

  localparam int WIDTH = 68;

  // --------------------------------------------------------------------------
  // Ready status
  // --------------------------------------------------------------------------
  // The port is also masked by the reset register itself, so no pulse is
  // taken in the cycle that the reset reaches this unit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_status <= '0;
    end else begin
      ready_status <= lane_enable & lane_armed & ~{LANES{bist_active}};
    end
  end

  assign pulse_ready = ready_status & {LANES{rst_n}};

  // --------------------------------------------------------------------------
  // Port register and spine stages
  // --------------------------------------------------------------------------
  // The lane in column c (lanes 0 to 3 north, 4 to 7 south) gets c spine
  // stages here and 3 - c in the drive collection.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DEPTH = lane % 4;

    logic             accept;
    logic             port_valid;
    logic [WIDTH-1:0] port_data;
    logic [DEPTH:0]   stage_valid;
    logic [WIDTH-1:0] stage_data [DEPTH+1];

    assign accept = pulse_valid[lane] & pulse_ready[lane];

    always_ff @(posedge clk) begin
      port_valid <= accept;
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        port_data <= {pulse_x[16*lane +: 16],
                      pulse_y[16*lane +: 16],
                      pulse_red[12*lane +: 12],
                      pulse_green[12*lane +: 12],
                      pulse_blue[12*lane +: 12]};
      end
    end

    assign stage_valid[0] = port_valid;
    assign stage_data[0]  = port_data;

    for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
      logic             valid_q;
      logic [WIDTH-1:0] data_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= stage_valid[stage-1];
        end
      end

      always_ff @(posedge clk) begin
        if (stage_valid[stage-1]) begin
          data_q <= stage_data[stage-1];
        end
      end

      assign stage_valid[stage] = valid_q;
      assign stage_data[stage]  = data_q;
    end

    assign lane_pulse_valid[lane]          = stage_valid[DEPTH];
    assign lane_pulse_x[16*lane +: 16]     = stage_data[DEPTH][67:52];
    assign lane_pulse_y[16*lane +: 16]     = stage_data[DEPTH][51:36];
    assign lane_pulse_red[12*lane +: 12]   = stage_data[DEPTH][35:24];
    assign lane_pulse_green[12*lane +: 12] = stage_data[DEPTH][23:12];
    assign lane_pulse_blue[12*lane +: 12]  = stage_data[DEPTH][11:0];
  end

endmodule
