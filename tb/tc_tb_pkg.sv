package tc_tb_pkg;

  localparam int TABLE_ENTRIES = 48;
  localparam int FILL_CREDITS = 4;

  // outputs may still move for this many edges of a reset, which passes two synchroniser
  // stages and then clears a register
  localparam int RESET_GRACE = 3;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] U0_ACCESS_LO = 12'h010;
  localparam logic [11:0] U0_MISS_LO = 12'h018;
  localparam logic [11:0] U0_ERROR_LO = 12'h020;
  localparam logic [11:0] U1_ACCESS_LO = 12'h030;
  localparam logic [11:0] U1_MISS_LO = 12'h038;
  localparam logic [11:0] U1_ERROR_LO = 12'h040;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  int failures = 0;

  function automatic void fail(string reason);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %s (at %t)", reason, $time);
    end
  endfunction

  // xorshift32, one state per process so that the order of processes in a
  // time step never changes the stimulus
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned pick(inout int unsigned state, input int unsigned range);
    return next_random(state) % range;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  // the texel that L2 holds for a 16-byte chunk; words 0 and 1 are
  // complements, so no chunk reads as zero
  function automatic logic [127:0] chunk_data(logic [31:0] chunk);
    logic [31:0] mixed;
    mixed = chunk * 32'h9e37_79b1;
    return {mixed ^ 32'h5bd1_e995, mixed, ~chunk, chunk};
  endfunction

  function automatic logic [511:0] beat_data(logic [28:0] line, logic beat);
    logic [511:0] data;
    for (int sector = 0; sector < 2; sector++) begin
      for (int half = 0; half < 2; half++) begin
        data[256 * sector + 128 * half +: 128] = chunk_data({line, beat, sector[0], half[0]});
      end
    end
    return data;
  endfunction

  function automatic logic [28:0] make_line(logic [22:0] tag, logic [5:0] set);
    return {tag, set};
  endfunction

  // expected return of one quad under the address rule
  function automatic void decode_quad(
    input  logic [127:0] request,
    output logic [511:0] texels,
    output bit           error
  );
    logic [28:0] line;
    logic [1:0]  sector_a;
    logic [1:0]  sector_b;
    logic [3:0]  named;
    logic [3:0]  others;
    logic [31:0] chunk;
    int          count;

    line = request[31:3];
    sector_a = request[2:1];
    named = '0;
    error = 0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      chunk = request[32 * pixel +: 32];
      if (chunk[31:3] == line) begin
        named[chunk[2:1]] = 1'b1;
      end else begin
        error = 1;
      end
    end

    count = 0;
    for (int sector = 0; sector < 4; sector++) begin
      count += int'(named[sector]);
    end
    if (count > 2) begin
      error = 1;
    end

    others = named;
    others[sector_a] = 1'b0;
    if (others[0]) begin
      sector_b = 2'd0;
    end else if (others[1]) begin
      sector_b = 2'd1;
    end else if (others[2]) begin
      sector_b = 2'd2;
    end else if (others[3]) begin
      sector_b = 2'd3;
    end else begin
      sector_b = sector_a ^ 2'd1;
    end

    for (int pixel = 0; pixel < 4; pixel++) begin
      chunk = request[32 * pixel +: 32];
      if (chunk[31:3] == line && (chunk[2:1] == sector_a || chunk[2:1] == sector_b)) begin
        texels[128 * pixel +: 128] = chunk_data(chunk);
      end else begin
        texels[128 * pixel +: 128] = '0;
      end
    end
  endfunction

  // a well-formed quad on sectors a and b of one line (b equal to a names one sector)
  function automatic logic [127:0] make_quad(
    input logic [28:0] line,
    input logic [1:0]  sector_a,
    input logic [1:0]  sector_b,
    inout int unsigned state
  );
    logic [127:0] request;
    logic [1:0]   sector;
    int unsigned  bits;

    bits = next_random(state);
    request[31:0] = {line, sector_a, bits[0]};
    for (int pixel = 1; pixel < 4; pixel++) begin
      sector = bits[2 * pixel] ? sector_b : sector_a;
      request[32 * pixel +: 32] = {line, sector, bits[2 * pixel + 1]};
    end
    return request;
  endfunction

  function automatic logic [127:0] random_quad(input logic [28:0] line, inout int unsigned state);
    logic [1:0] sector_a;
    logic [1:0] sector_b;

    sector_a = 2'(pick(state, 4));
    sector_b = sector_a;
    if (chance(state, 60)) begin
      sector_b = sector_a ^ 2'(1 + pick(state, 3));
    end
    return make_quad(line, sector_a, sector_b, state);
  endfunction

  // error quads: one pixel in another line, or three sectors named
  function automatic logic [127:0] outside_quad(input logic [28:0] line, inout int unsigned state);
    logic [127:0] request;
    int unsigned  pixel;

    request = random_quad(line, state);
    pixel = 1 + pick(state, 3);
    request[32 * pixel + 9 +: 23] = request[32 * pixel + 9 +: 23] ^ 23'(1 + pick(state, 1000));
    return request;
  endfunction

  function automatic logic [127:0] three_sector_quad(input logic [28:0] line, inout int unsigned state);
    logic [127:0] request;
    logic [1:0]   sector_a;
    logic [1:0]   sector_b;
    logic [1:0]   sector_c;
    int unsigned  bits;

    sector_a = 2'(pick(state, 4));
    sector_b = sector_a ^ 2'd1;
    sector_c = sector_a ^ 2'd2;
    bits = next_random(state);
    request[31:0] = {line, sector_a, bits[0]};
    request[63:32] = {line, sector_b, bits[1]};
    request[95:64] = {line, sector_c, bits[2]};
    request[127:96] = {line, 2'(bits[4:3]), bits[5]};
    return request;
  endfunction

endpackage
