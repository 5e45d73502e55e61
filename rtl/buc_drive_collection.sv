// ----------------------------------------------------------------------------
// buc_drive_collection.sv : spine stages, east port registers, drop counts
// ----------------------------------------------------------------------------
module buc_drive_collection #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_drive_valid,
  input  logic [12*LANES-1:0]   lane_drive_red,
  input  logic [12*LANES-1:0]   lane_drive_green,
  input  logic [12*LANES-1:0]   lane_drive_blue,
  input  logic [LANES-1:0]      drive_ready,
  input  logic [LANES-1:0]      clear,
  output logic [LANES-1:0]      drive_valid,
  output logic [12*LANES-1:0]   drive_red,
  output logic [12*LANES-1:0]   drive_green,
  output logic [12*LANES-1:0]   drive_blue,
  output logic [LANES-1:0]      overrun,
  output logic [16*LANES-1:0]   drops
);

  localparam int WIDTH = 36;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int DEPTH = 3 - (lane % 4);

    // ------------------------------------------------------------------------
    // Spine stages
    // ------------------------------------------------------------------------
    logic [DEPTH:0]   stage_valid;
    logic [WIDTH-1:0] stage_data [DEPTH+1];

    assign stage_valid[0] = lane_drive_valid[lane];
    assign stage_data[0]  = {lane_drive_red[12*lane +: 12],
                             lane_drive_green[12*lane +: 12],
                             lane_drive_blue[12*lane +: 12]};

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

    // ------------------------------------------------------------------------
    // East port register
    // ------------------------------------------------------------------------
    logic             port_valid;
    logic [WIDTH-1:0] port_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_valid <= 1'b0;
      end else begin
        port_valid <= stage_valid[DEPTH];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_data <= '0;
      end else if (stage_valid[DEPTH]) begin
        port_data <= stage_data[DEPTH];
      end else begin
        port_data <= '0;
      end
    end

    assign drive_valid[lane]          = port_valid;
    assign drive_red[12*lane +: 12]   = port_data[35:24];
    assign drive_green[12*lane +: 12] = port_data[23:12];
    assign drive_blue[12*lane +: 12]  = port_data[11:0];

    // ------------------------------------------------------------------------
    // Overrun flag and drop counter
    // ------------------------------------------------------------------------
    logic        dropped;
    logic        overrun_q;
    logic [15:0] count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dropped <= 1'b0;
      end else begin
        dropped <= port_valid & ~drive_ready[lane];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overrun_q <= 1'b0;
      end else if (clear[lane]) begin
        overrun_q <= 1'b0;
      end else if (dropped) begin
        overrun_q <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear[lane]) begin
        count <= '0;
      end else if (dropped & ~&count) begin
        count <= count + 16'd1;
      end
    end

    assign overrun[lane]        = overrun_q;
    assign drops[16*lane +: 16] = count;
  end

endmodule
