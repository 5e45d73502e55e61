// ----------------------------------------------------------------------------
// buc_mbist_controller.sv : March C- sequencer and result collection
// ----------------------------------------------------------------------------
module buc_mbist_controller #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 mbist_en,
  input  logic [4*LANES-1:0]   lane_fail,
  output logic                 bist_active,
  output logic                 collar_enable,
  output logic [10:0]          command,
  output logic [4*LANES-1:0]   fail_bits,
  output logic                 mbist_done,
  output logic                 mbist_fail
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DRAIN  = 3'd1;
  localparam logic [2:0] MARCH  = 3'd2;
  localparam logic [2:0] RESULT = 3'd3;
  localparam logic [2:0] DONE   = 3'd4;
  localparam logic [2:0] RETIRE = 3'd5;
  localparam logic [2:0] HALT   = 3'd6;

  localparam logic [5:0] DRAIN_LAST  = 6'd63;
  localparam logic [5:0] RESULT_LAST = 6'd15;
  localparam logic [5:0] RETIRE_LAST = 6'd15;
  localparam logic [5:0] HALT_WAIT   = 6'd7;

  // --------------------------------------------------------------------------
  // Enable synchronizer
  // --------------------------------------------------------------------------
  logic enable_seen;

  buc_synchronizer u_enable_synchronizer (
    .clk      (clk),
    .data_in  (mbist_en),
    .data_out (enable_seen)
  );

  // --------------------------------------------------------------------------
  // Sequence state
  // --------------------------------------------------------------------------
  logic [2:0] state;
  logic [2:0] state_next;
  logic [5:0] count;
  logic [2:0] element;
  logic [7:0] position;
  logic       step;
  logic       last_operation;

  // A run stopped in its drain waits the retire time in HALT. The collars take
  // the banks only for its last 8 cycles, which clears their fail bits,
  // because pulses taken before the ports closed may still be ahead of their
  // bank read.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (enable_seen) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!enable_seen) begin
          state_next = HALT;
        end else if (count == DRAIN_LAST) begin
          state_next = MARCH;
        end
      end
      MARCH: begin
        if (!enable_seen) begin
          state_next = RETIRE;
        end else if (last_operation) begin
          state_next = RESULT;
        end
      end
      RESULT: begin
        if (!enable_seen) begin
          state_next = RETIRE;
        end else if (count == RESULT_LAST) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!enable_seen) begin
          state_next = RETIRE;
        end
      end
      default: begin
        if (count == RETIRE_LAST) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (state_next != state) begin
      count <= '0;
    end else begin
      count <= count + 6'd1;
    end
  end

  // BIST counts as active from the cycle its enable is seen, so the ports
  // close at the next edge, until the collars have released the banks.
  assign bist_active = enable_seen | (state != IDLE);

  // --------------------------------------------------------------------------
  // March C- operations
  // --------------------------------------------------------------------------
  // M0 up w0, M1 up r0 w1, M2 up r1 w0, M3 down r0 w1, M4 down r1 w0, M5 up r0
  logic       single_operation;
  logic       operation_write;
  logic       operation_data;
  logic [7:0] operation_address;

  assign single_operation  = (element == 3'd0) | (element == 3'd5);
  assign operation_write   = (element == 3'd0) | (~single_operation & step);
  assign operation_data    = operation_write ? ((element == 3'd1) | (element == 3'd3))
                                             : ((element == 3'd2) | (element == 3'd4));
  assign operation_address = ((element == 3'd3) | (element == 3'd4)) ? ~position : position;
  assign last_operation    = (element == 3'd5) & (position == 8'hff);

  always_ff @(posedge clk) begin
    if (state != MARCH) begin
      element  <= 3'd0;
      position <= 8'd0;
      step     <= 1'b0;
    end else if (single_operation | step) begin
      step     <= 1'b0;
      position <= position + 8'd1;
      if (position == 8'hff) begin
        element <= element + 3'd1;
      end
    end else begin
      step <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Command broadcast
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collar_enable <= 1'b0;
      command       <= '0;
    end else begin
      collar_enable <= ((state_next != IDLE) & (state_next != DRAIN) & (state_next != HALT))
                     | ((state == HALT) & (state_next == HALT) & (count >= HALT_WAIT));
      if ((state == MARCH) & enable_seen) begin
        command <= {1'b1, operation_write, operation_data, operation_address};
      end else begin
        command <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_bits  <= '0;
      mbist_fail <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      fail_bits  <= lane_fail;
      mbist_fail <= |fail_bits;
      mbist_done <= state_next == DONE;
    end
  end

endmodule
