// ----------------------------------------------------------------------------
// buc_model_pkg.sv : reference model of lane, loader and ring
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package buc_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int          LANES       = 8;
  localparam int          LATENCY     = 20;
  localparam int          KNOTS       = 1024;
  localparam int          COORD_LIMIT = 31 * 1024 - 1;
  localparam logic [31:0] ID_VALUE    = 32'h4255_4300 | LANES;

  // ==========================================================================
  // Coordinate
  // ==========================================================================

  typedef struct packed {
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] scale_x;
    logic [15:0] scale_y;
  } geometry_t;

  typedef struct packed {
    logic [4:0] lattice_cell;
    logic [9:0] fraction;
  } axis_t;

  function automatic longint axis_unclamped(logic [15:0] position, logic [15:0] origin, logic [15:0] scale);
    longint difference;
    longint product;
    difference = longint'(position) - longint'(origin);
    product    = difference * longint'(scale);
    return product >>> 12;
  endfunction

  function automatic axis_t axis_position(logic [15:0] position, logic [15:0] origin, logic [15:0] scale);
    longint       unclamped;
    logic [14:0]  clamped;
    axis_t        result;
    unclamped = axis_unclamped(position, origin, scale);
    if (unclamped < 0)
      clamped = '0;
    else if (unclamped > COORD_LIMIT)
      clamped = 15'(COORD_LIMIT);
    else
      clamped = 15'(unclamped);
    result.lattice_cell     = clamped[14:10];
    result.fraction = clamped[9:0];
    return result;
  endfunction

  // ==========================================================================
  // Banks and corner steer
  // ==========================================================================

  function automatic int knot_index(int row, int column);
    return 32 * row + column;
  endfunction

  function automatic logic [1:0] knot_bank(int index);
    logic [4:0] row;
    logic [4:0] column;
    row    = 5'(index / 32);
    column = 5'(index % 32);
    return {row[0], column[0]};
  endfunction

  function automatic logic [7:0] knot_word(int index);
    logic [4:0] row;
    logic [4:0] column;
    row    = 5'(index / 32);
    column = 5'(index % 32);
    return {row[4:1], column[4:1]};
  endfunction

  // Knot that bank {br, bc} returns for cell (cy, cx)
  function automatic int bank_knot(logic [1:0] bank, logic [4:0] cy, logic [4:0] cx);
    int row;
    int column;
    row    = (cy[0] == bank[1]) ? int'(cy) : int'(cy) + 1;
    column = (cx[0] == bank[0]) ? int'(cx) : int'(cx) + 1;
    return knot_index(row, column);
  endfunction

  // Corner {dy, dx}: 0 is k00, 1 is k01, 2 is k10, 3 is k11
  function automatic int corner_knot(int corner, logic [4:0] cy, logic [4:0] cx);
    logic [1:0] bank;
    bank = 2'(corner) ^ {cy[0], cx[0]};
    return bank_knot(bank, cy, cx);
  endfunction

  // Word address that bank {br, bc} reads for cell (cy, cx)
  function automatic logic [7:0] bank_word(logic [1:0] bank, logic [4:0] cy, logic [4:0] cx);
    logic [4:0] row;
    logic [4:0] column;
    row    = (cy[0] == bank[1]) ? cy : cy + 5'd1;
    column = (cx[0] == bank[0]) ? cx : cx + 5'd1;
    return {row[4:1], column[4:1]};
  endfunction

  // Every cell of the lattice: the steer gives the direct corners, from four banks
  function automatic bit steer_consistent();
    bit         good;
    logic [3:0] banks_used;
    int         index;
    good = 1;
    /*verilator unroll_disable*/
    for (int cy = 0; cy < 31; cy++) begin
      for (int cx = 0; cx < 31; cx++) begin
        banks_used = '0;
        for (int corner = 0; corner < 4; corner++) begin
          index = corner_knot(corner, 5'(cy), 5'(cx));
          if (index != knot_index(cy + corner / 2, cx + corner % 2))
            good = 0;
          if (knot_bank(index) != (2'(corner) ^ {1'(cy), 1'(cx)}))
            good = 0;
          if (knot_word(index) != bank_word(knot_bank(index), 5'(cy), 5'(cx)))
            good = 0;
          banks_used[knot_bank(index)] = 1'b1;
        end
        if (banks_used != 4'b1111)
          good = 0;
      end
    end
    return good;
  endfunction

  // ==========================================================================
  // Knot words
  // ==========================================================================

  function automatic int knot_field(logic [63:0] word, int field);
    return int'(word[10 * field +: 10]);
  endfunction

  function automatic logic [3:0] parity_bits(logic [59:0] fields);
    logic [3:0] parity;
    for (int i = 0; i < 4; i++)
      parity[i] = ~^fields[15 * i +: 15];
    return parity;
  endfunction

  function automatic logic [63:0] make_knot(logic [59:0] fields);
    return {parity_bits(fields), fields};
  endfunction

  function automatic bit parity_good(logic [63:0] word);
    bit good;
    good = 1;
    for (int i = 0; i < 4; i++)
      if (^{word[60 + i], word[15 * i +: 15]} != 1'b1)
        good = 0;
    return good;
  endfunction

  // ==========================================================================
  // Interpolation and gain
  // ==========================================================================

  function automatic int interpolate(int a, int b, int c, int d, int fx, int fy);
    int top;
    int bottom;
    top    = (1024 * a + (b - a) * fx + 128) >>> 8;
    bottom = (1024 * c + (d - c) * fx + 128) >>> 8;
    return (1024 * top + (bottom - top) * fy + 512) >>> 10;
  endfunction

  function automatic int round_product(longint a, longint b);
    return int'((a * b + 1024) >>> 11);
  endfunction

  typedef struct packed {
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
  } drive_t;

  function automatic drive_t drive_code(logic [63:0] k00, logic [63:0] k01, logic [63:0] k10, logic [63:0] k11,
                                        logic [9:0] fx, logic [9:0] fy,
                                        logic [11:0] red, logic [11:0] green, logic [11:0] blue);
    int     field_value [6];
    int     g1;
    int     g2;
    int     g3;
    int     code;
    logic [11:0] intensity [3];
    drive_t result;
    for (int f = 0; f < 6; f++)
      field_value[f] = interpolate(knot_field(k00, f), knot_field(k01, f), knot_field(k10, f), knot_field(k11, f),
                                   int'(fx), int'(fy));
    g1 = round_product(field_value[0], field_value[1]);
    g2 = round_product(g1, field_value[2]);
    intensity[0] = red;
    intensity[1] = green;
    intensity[2] = blue;
    for (int k = 0; k < 3; k++) begin
      g3   = round_product(g2, field_value[3 + k]);
      code = round_product(g3, intensity[k]);
      if (code > 4095)
        code = 4095;
      case (k)
        0:       result.red   = 12'(code);
        1:       result.green = 12'(code);
        default: result.blue  = 12'(code);
      endcase
    end
    return result;
  endfunction

  // ==========================================================================
  // Grid loader
  // ==========================================================================

  typedef enum int {
    LOADER_SYNC,
    LOADER_IDLE,
    LOADER_LOAD,
    LOADER_DISCARD
  } loader_state_e;

  typedef struct {
    loader_state_e state;
    int            lane;
    int            index;
    int            remaining;
  } loader_t;

  typedef struct {
    loader_t next;
    bit      write;
    int      lane;
    int      index;
    bit      error;
  } loader_step_t;

  function automatic logic [63:0] make_header(int lane, int first, int count);
    logic [63:0] header;
    header        = '0;
    header[3:0]   = 4'(lane);
    header[13:4]  = 10'(first);
    header[24:14] = 11'(count);
    return header;
  endfunction

  function automatic bit header_good(logic [63:0] header);
    int lane;
    int first;
    int count;
    lane  = int'(header[3:0]);
    first = int'(header[13:4]);
    count = int'(header[24:14]);
    return lane < LANES && count >= 1 && count <= KNOTS - first && header[63:25] == '0;
  endfunction

  function automatic loader_step_t loader_step(loader_t current, logic [63:0] data, logic user, logic last);
    loader_step_t step;
    step.next  = current;
    step.write = 0;
    step.lane  = current.lane;
    step.index = current.index;
    step.error = 0;
    case (current.state)
      LOADER_SYNC, LOADER_IDLE: begin
        if (user) begin
          if (!header_good(data) || last) begin
            step.error      = 1;
            step.next.state = last ? LOADER_IDLE : LOADER_DISCARD;
          end else begin
            step.next.state     = LOADER_LOAD;
            step.next.lane      = int'(data[3:0]);
            step.next.index     = int'(data[13:4]);
            step.next.remaining = int'(data[24:14]);
          end
        end else if (current.state == LOADER_IDLE) begin
          step.error      = 1;
          step.next.state = last ? LOADER_IDLE : LOADER_DISCARD;
        end
      end
      LOADER_LOAD: begin
        if (user) begin
          step.error      = 1;
          step.next.state = last ? LOADER_IDLE : LOADER_DISCARD;
        end else begin
          step.write          = 1;
          step.next.index     = current.index + 1;
          step.next.remaining = current.remaining - 1;
          if (current.remaining > 1) begin
            if (last) begin
              step.error      = 1;
              step.next.state = LOADER_IDLE;
            end
          end else if (last) begin
            step.next.state = LOADER_IDLE;
          end else begin
            step.error      = 1;
            step.next.state = LOADER_DISCARD;
          end
        end
      end
      default: begin
        if (last)
          step.next.state = LOADER_IDLE;
      end
    endcase
    return step;
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic        done;
    logic [3:0]  hops;
    logic [9:0]  address;
    logic [31:0] data;
  } frame_t;

  function automatic logic [15:0] frame_word(frame_t frame, int word);
    case (word)
      0:       return {frame.write, frame.done, frame.hops, frame.address};
      1:       return frame.data[31:16];
      default: return frame.data[15:0];
    endcase
  endfunction

  function automatic frame_t frame_from_words(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2);
    frame_t frame;
    frame.write   = word0[15];
    frame.done    = word0[14];
    frame.hops    = word0[13:10];
    frame.address = word0[9:0];
    frame.data    = {word1, word2};
    return frame;
  endfunction

  function automatic bit frame_served(frame_t frame);
    return !frame.done && frame.hops == 0;
  endfunction

  // Frame as this station sends it on
  function automatic frame_t station_output(frame_t frame, logic [31:0] read_value);
    frame_t result;
    result = frame;
    if (frame_served(frame)) begin
      result.done = 1'b1;
      if (!frame.write)
        result.data = read_value;
    end else if (!frame.done) begin
      result.hops = frame.hops - 4'd1;
    end
    return result;
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  typedef enum int {
    REG_UNMAPPED,
    REG_ID,
    REG_SCRATCH,
    REG_ARM,
    REG_DISARM,
    REG_CLEAR,
    REG_STATUS,
    REG_MBIST,
    REG_DROPS,
    REG_LANE
  } register_kind_e;

  typedef struct {
    register_kind_e kind;
    int             lane;
    int             field;
  } register_decode_t;

  localparam int FIELD_ORIGIN_X = 0;
  localparam int FIELD_ORIGIN_Y = 1;
  localparam int FIELD_SCALE_X  = 2;
  localparam int FIELD_SCALE_Y  = 3;
  localparam int FIELD_ENABLE   = 4;

  localparam logic [9:0] ADDRESS_ID      = 10'h000;
  localparam logic [9:0] ADDRESS_SCRATCH = 10'h001;
  localparam logic [9:0] ADDRESS_ARM     = 10'h004;
  localparam logic [9:0] ADDRESS_DISARM  = 10'h005;
  localparam logic [9:0] ADDRESS_CLEAR   = 10'h006;
  localparam logic [9:0] ADDRESS_STATUS  = 10'h008;
  localparam logic [9:0] ADDRESS_MBIST   = 10'h009;

  function automatic logic [9:0] drops_address(int lane);
    return 10'h010 + 10'(lane);
  endfunction

  function automatic logic [9:0] lane_address(int lane, int field);
    return 10'h100 + 10'(16 * lane + field);
  endfunction

  function automatic register_decode_t decode_address(logic [9:0] address);
    register_decode_t decoded;
    decoded.kind  = REG_UNMAPPED;
    decoded.lane  = 0;
    decoded.field = 0;
    case (address)
      ADDRESS_ID:      decoded.kind = REG_ID;
      ADDRESS_SCRATCH: decoded.kind = REG_SCRATCH;
      ADDRESS_ARM:     decoded.kind = REG_ARM;
      ADDRESS_DISARM:  decoded.kind = REG_DISARM;
      ADDRESS_CLEAR:   decoded.kind = REG_CLEAR;
      ADDRESS_STATUS:  decoded.kind = REG_STATUS;
      ADDRESS_MBIST:   decoded.kind = REG_MBIST;
      default: begin
        if (address >= 10'h010 && address < 10'h010 + 10'(LANES)) begin
          decoded.kind = REG_DROPS;
          decoded.lane = int'(address - 10'h010);
        end else if (address[9:8] == 2'b01 && int'(address[7:4]) < LANES && address[3:0] <= 4'd4) begin
          decoded.kind  = REG_LANE;
          decoded.lane  = int'(address[7:4]);
          decoded.field = int'(address[3:0]);
        end
      end
    endcase
    return decoded;
  endfunction

  function automatic logic [15:0] lane_register_default(int field);
    return (field == FIELD_SCALE_X || field == FIELD_SCALE_Y) ? 16'h0800 : 16'h0000;
  endfunction

  function automatic logic [15:0] lane_register_mask(int field);
    return (field == FIELD_ENABLE) ? 16'h0001 : 16'hFFFF;
  endfunction

  function automatic geometry_t default_geometry();
    geometry_t geometry;
    geometry.origin_x = lane_register_default(FIELD_ORIGIN_X);
    geometry.origin_y = lane_register_default(FIELD_ORIGIN_Y);
    geometry.scale_x  = lane_register_default(FIELD_SCALE_X);
    geometry.scale_y  = lane_register_default(FIELD_SCALE_Y);
    return geometry;
  endfunction

  // ==========================================================================
  // Status word
  // ==========================================================================

  function automatic logic [31:0] status_word(logic core_in_reset, logic shadow_valid, logic mbist_done,
                                              logic mbist_fail, logic loader_error, logic bist_active,
                                              logic [7:0] armed, logic [7:0] overrun, logic [7:0] parity_error);
    return {parity_error, overrun, armed, 2'b00, bist_active, loader_error, mbist_fail, mbist_done,
            shadow_valid, core_in_reset};
  endfunction

endpackage
