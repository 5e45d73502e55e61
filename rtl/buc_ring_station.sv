// ----------------------------------------------------------------------------
// buc_ring_station.sv : ring frame check, service and forwarding
// ----------------------------------------------------------------------------
module buc_ring_station (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,
  output logic [15:0] ring_out_data,
  output logic        write_strobe,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,
  output logic [9:0]  read_address,
  input  logic [31:0] read_data
);

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------
  logic        taken_valid;
  logic        taken_start;
  logic [15:0] taken_word;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    taken_start <= ring_in_start;
    taken_word  <= ring_in_data;
  end

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------
  // A frame is three valid words with a start marker on the first only. Any
  // gap or early marker drops the words taken so far.
  logic [1:0] position;
  logic       first_word;
  logic       next_word;
  logic       complete;

  assign first_word = taken_valid & taken_start;
  assign next_word  = taken_valid & ~taken_start & (position != 2'd0);
  assign complete   = next_word & (position == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      position <= 2'd0;
    end else if (first_word) begin
      position <= 2'd1;
    end else if (next_word & (position == 2'd1)) begin
      position <= 2'd2;
    end else begin
      position <= 2'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  // The read value is sampled one edge after the command word is taken, so a
  // read in the frame right behind a write returns the written value.
  logic [15:0] middle_word;
  logic [15:0] head_word;
  logic [31:0] read_value;
  logic        serve;
  logic        serve_read;

  assign read_address = taken_word[9:0];

  always_ff @(posedge ring_clk) begin
    if (first_word) begin
      read_value <= read_data;
    end
  end

  assign serve         = ~head_word[14] & (head_word[13:10] == 4'd0);
  assign serve_read    = serve & ~head_word[15];
  assign write_strobe  = complete & serve & head_word[15];
  assign write_address = head_word[9:0];
  assign write_data    = {middle_word, taken_word};

  // --------------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------------
  logic [15:0] forward_word;
  logic [1:0]  emit_count;

  always_comb begin
    if (serve) begin
      forward_word = {head_word[15], 1'b1, head_word[13:0]};
    end else if (head_word[14]) begin
      forward_word = head_word;
    end else begin
      forward_word = {head_word[15:14], head_word[13:10] - 4'd1, head_word[9:0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete & serve_read) begin
      head_word   <= read_value[31:16];
      middle_word <= read_value[15:0];
    end else begin
      head_word   <= middle_word;
      middle_word <= taken_word;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_start <= 1'b0;
      emit_count     <= 2'd0;
    end else begin
      ring_out_valid <= complete | (emit_count != 2'd0);
      ring_out_start <= complete;
      if (complete) begin
        emit_count <= 2'd2;
      end else if (emit_count != 2'd0) begin
        emit_count <= emit_count - 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_data <= '0;
    end else if (complete) begin
      ring_out_data <= forward_word;
    end else if (emit_count != 2'd0) begin
      ring_out_data <= head_word;
    end else begin
      ring_out_data <= '0;
    end
  end

endmodule
