package bru_model_pkg;

  typedef struct packed {
    logic [23:0] bias;                      // signed
    logic [15:0] scale;
    logic [4:0]  shift;
    logic        relu;
  } param_t;

  // CONFIGURATION AS THE MODEL SEES IT
  logic [255:0] weights [128];
  param_t       params [36];

  // SCRATCH FEATURE MAPS
  int tile_size = 16;
  int guide_act [16][16][8];
  int level1 [16][16][8];
  int pooled [8][8][8];
  int level2 [8][8][16];
  int level3 [16][16][8];
  int level4 [16][16][4];

  // REQUANTIZER
  function automatic int requant(int acc, param_t p);
    /*verilator no_inline_task*/
    longint sum;
    longint product;
    longint rounded;
    sum = longint'(acc) + longint'($signed(p.bias));
    product = sum * longint'({1'b0, p.scale});
    if (p.shift == 5'd0) begin
      rounded = product;
    end else begin
      rounded = (product + (longint'(1) <<< (p.shift - 1))) >>> p.shift;
    end
    if (p.relu && rounded < 0) begin
      rounded = 0;
    end
    if (rounded > 127) begin
      rounded = 127;
    end
    if (rounded < -128) begin
      rounded = -128;
    end
    return int'(rounded);
  endfunction

  // WEIGHT LOOKUP
  // Address base + (g * NI + j) * T + t, lane c of the word, byte k of the lane.
  function automatic int weight(int base, int input_groups, int taps, int out_ch, int in_ch, int tap);
    int address;
    int bit_index;
    logic [7:0] value;
    address = base + ((out_ch / 4) * input_groups + in_ch / 8) * taps + tap;
    bit_index = 64 * (out_ch % 4) + 8 * (in_ch % 8);
    value = weights[address][bit_index +: 8];
    return int'($signed(value));
  endfunction

  // LAYER INPUTS
  // Source 0 is the guide, 1 the pooled L1 output, 2 the L3 input (L2 upsampled, then L1), 3 the L3 output.
  function automatic int activation(int source, int y, int x, int channel);
    case (source)
      0: return guide_act[y][x][channel];
      1: return pooled[y][x][channel];
      2: return (channel < 16) ? level2[y / 2][x / 2][channel] : level1[y][x][channel - 16];
      default: return level3[y][x][channel];
    endcase
  endfunction

  // One output of a layer; taps outside the size x size map read as zero.
  function automatic int layer_output(int source, int size, int channels, int taps, int base, int input_groups,
                                      int entry, int y, int x, int out_ch);
    int acc;
    int yy;
    int xx;
    acc = 0;
    for (int t = 0; t < taps; t++) begin
      yy = (taps == 1) ? y : y + t / 3 - 1;
      xx = (taps == 1) ? x : x + t % 3 - 1;
      if (yy >= 0 && yy < size && xx >= 0 && xx < size) begin
        for (int i = 0; i < channels; i++) begin
          acc += weight(base, input_groups, taps, out_ch, i, t) * activation(source, yy, xx, i);
        end
      end
    end
    return requant(acc, params[entry + out_ch]);
  endfunction

  // NETWORK
  // guide[n] holds pixel n of the tile as accepted; pixels past a short tile are passed in as zero.
  // Loop bounds are run-time values so that simulators do not unroll the loops.
  function automatic void network(input logic [31:0] guide [256], output logic [31:0] map [256]);
    int full;
    int half;
    int best;
    full = tile_size;
    half = tile_size / 2;

    for (int y = 0; y < full; y++) begin
      for (int x = 0; x < full; x++) begin
        for (int i = 0; i < 8; i++) begin
          guide_act[y][x][i] = (i < 4) ? int'($signed(guide[16 * y + x][8 * i +: 8])) : 0;
        end
      end
    end

    // L1, 16x16, 8 to 8
    for (int y = 0; y < full; y++) begin
      for (int x = 0; x < full; x++) begin
        for (int o = 0; o < 8; o++) begin
          level1[y][x][o] = layer_output(0, full, 8, 9, 0, 1, 0, y, x, o);
        end
      end
    end

    // 2x2 MAX POOL
    for (int y = 0; y < half; y++) begin
      for (int x = 0; x < half; x++) begin
        for (int i = 0; i < 8; i++) begin
          best = level1[2 * y][2 * x][i];
          if (level1[2 * y][2 * x + 1][i] > best) best = level1[2 * y][2 * x + 1][i];
          if (level1[2 * y + 1][2 * x][i] > best) best = level1[2 * y + 1][2 * x][i];
          if (level1[2 * y + 1][2 * x + 1][i] > best) best = level1[2 * y + 1][2 * x + 1][i];
          pooled[y][x][i] = best;
        end
      end
    end

    // L2, 8x8, 8 to 16
    for (int y = 0; y < half; y++) begin
      for (int x = 0; x < half; x++) begin
        for (int o = 0; o < 16; o++) begin
          level2[y][x][o] = layer_output(1, half, 8, 9, 18, 1, 8, y, x, o);
        end
      end
    end

    // L3, 16x16, 16 upsampled and 8 skip to 8
    for (int y = 0; y < full; y++) begin
      for (int x = 0; x < full; x++) begin
        for (int o = 0; o < 8; o++) begin
          level3[y][x][o] = layer_output(2, full, 24, 9, 54, 3, 24, y, x, o);
        end
      end
    end

    // L4, 1x1, 8 to 4
    for (int y = 0; y < full; y++) begin
      for (int x = 0; x < full; x++) begin
        for (int o = 0; o < 4; o++) begin
          level4[y][x][o] = layer_output(3, full, 8, 1, 108, 1, 32, y, x, o);
          map[16 * y + x][8 * o +: 8] = 8'(level4[y][x][o]);
        end
      end
    end
  endfunction

  // MAP POSITION
  // Pixel coordinate to the two map indices and the eighth between them.
  function automatic void map_position(input int pixel, output int lower, output int upper, output int fraction);
    /*verilator no_inline_task*/
    int offset;
    int whole;
    offset = pixel - 4;
    whole = offset >>> 3;
    fraction = offset & 7;
    lower = (whole < 0) ? 0 : (whole > 15) ? 15 : whole;
    upper = (whole + 1 < 0) ? 0 : (whole + 1 > 15) ? 15 : whole + 1;
  endfunction

  // BILINEAR INTERPOLATION OF ONE CHANNEL
  function automatic int interpolate(logic [31:0] m00, logic [31:0] m01, logic [31:0] m10, logic [31:0] m11,
                                     int fy, int fx, int channel);
    /*verilator no_inline_task*/
    int v00;
    int v01;
    int v10;
    int v11;
    v00 = int'($signed(m00[8 * channel +: 8]));
    v01 = int'($signed(m01[8 * channel +: 8]));
    v10 = int'($signed(m10[8 * channel +: 8]));
    v11 = int'($signed(m11[8 * channel +: 8]));
    return ((8 - fy) * (8 - fx) * v00 + (8 - fy) * fx * v01 + fy * (8 - fx) * v10 + fy * fx * v11 + 32) >>> 6;
  endfunction

  // BLEND OF ONE COLOUR
  function automatic int blend_colour(int w1, int w2, int w3, int gain, int sharp, int blur1, int blur2, int blur3);
    /*verilator no_inline_task*/
    int v1;
    int v2;
    int v3;
    int result;
    v1 = sharp + ((w1 * (blur1 - sharp) + 64) >>> 7);
    v2 = v1 + ((w2 * (blur2 - v1) + 64) >>> 7);
    v3 = v2 + ((w3 * (blur3 - v2) + 64) >>> 7);
    result = v3 + ((gain * (sharp - blur1) + 32) >>> 6);
    return (result < 0) ? 0 : (result > 1023) ? 1023 : result;
  endfunction

  // OUTPUT PIXEL
  // The four map words are those at (y0, x0), (y0, x1), (y1, x0) and (y1, x1).
  function automatic logic [31:0] blend_pixel(logic [31:0] m00, logic [31:0] m01, logic [31:0] m10,
                                              logic [31:0] m11, int fy, int fx, logic [127:0] layer);
    /*verilator no_inline_task*/
    int m [4];
    int sample [4];
    logic [31:0] pixel;
    for (int k = 0; k < 4; k++) begin
      m[k] = interpolate(m00, m01, m10, m11, fy, fx, k);
    end
    pixel = '0;
    for (int c = 0; c < 3; c++) begin
      for (int l = 0; l < 4; l++) begin
        sample[l] = int'(layer[10 * (3 * l + c) +: 10]);
      end
      pixel[10 * c +: 10] = 10'(blend_colour((m[0] > 0) ? m[0] : 0, (m[1] > 0) ? m[1] : 0, (m[2] > 0) ? m[2] : 0,
                                             m[3], sample[0], sample[1], sample[2], sample[3]));
    end
    return pixel;
  endfunction

  // PARAMETER ENTRY FROM ITS THREE RING WORDS
  function automatic param_t param_from_words(logic [15:0] word0, logic [15:0] word1, logic [15:0] word2);
    /*verilator no_inline_task*/
    param_t p;
    p.bias = {word1[7:0], word0};
    p.shift = word1[12:8];
    p.relu = word1[15];
    p.scale = word2;
    return p;
  endfunction

  function automatic logic [15:0] param_word(param_t p, int index);
    /*verilator no_inline_task*/
    case (index)
      0: return p.bias[15:0];
      1: return {p.relu, 2'b00, p.shift, p.bias[23:16]};
      default: return p.scale;
    endcase
  endfunction

  // SELF-TEST ON HAND-WORKED CASES
  // Returns the number of failed cases.
  function automatic int self_test();
    /*verilator no_inline_task*/
    int failures;
    param_t p;
    failures = 0;

    // requantizer: shift 0, rounding at exactly half, ReLU, saturation
    p = '{bias: 24'd0, scale: 16'd1, shift: 5'd0, relu: 1'b0};
    if (requant(5, p) != 5) failures++;
    if (requant(-200, p) != -128) failures++;
    if (requant(200, p) != 127) failures++;
    p = '{bias: 24'd0, scale: 16'd1, shift: 5'd1, relu: 1'b0};
    if (requant(1, p) != 1) failures++;             // 0.5 rounds up to 1
    if (requant(-1, p) != 0) failures++;            // -0.5 rounds up to 0
    if (requant(-3, p) != -1) failures++;           // -1.5 rounds up to -1
    if (requant(3, p) != 2) failures++;             // 1.5 rounds up to 2
    p = '{bias: 24'hFFFFF6, scale: 16'd3, shift: 5'd2, relu: 1'b0};
    if (requant(4, p) != -4) failures++;            // (4 - 10) * 3 = -18, -4.5 rounds to -4
    p.relu = 1'b1;
    if (requant(4, p) != 0) failures++;
    p = '{bias: 24'h800000, scale: 16'hFFFF, shift: 5'd31, relu: 1'b0};
    if (requant(-3538944, p) != -128) failures++;   // (-8388608 - 3538944) * 65535 / 2^31 = -364
    p.bias = 24'd0;
    if (requant(-3000000, p) != -92) failures++;    // -3000000 * 65535 / 2^31 = -91.55
    p = '{bias: 24'h7FFFFF, scale: 16'hFFFF, shift: 5'd31, relu: 1'b0};
    if (requant(3538944, p) != 127) failures++;     // 11927551 * 65535 / 2^31 = 364
    p = '{bias: 24'd0, scale: 16'h8000, shift: 5'd31, relu: 1'b0};
    if (requant(65536, p) != 1) failures++;         // exactly 1.0
    if (requant(32768, p) != 1) failures++;         // exactly 0.5
    if (requant(-32768, p) != 0) failures++;        // exactly -0.5

    // blend: no weights gives sharp, full weight 127 of 128 nearly reaches the blur
    if (blend_colour(0, 0, 0, 0, 700, 100, 200, 300) != 700) failures++;
    if (blend_colour(64, 0, 0, 0, 700, 101, 0, 0) != 401) failures++;    // 700 + (-38336 + 64) >>> 7 = 700 - 299
    if (blend_colour(127, 0, 0, 0, 0, 1023, 0, 0) != 1015) failures++;   // (129921 + 64) >>> 7 = 1015
    if (blend_colour(0, 0, 0, 127, 1023, 0, 0, 0) != 1023) failures++;   // saturates high
    if (blend_colour(0, 0, 0, -128, 1023, 0, 0, 0) != 0) failures++;     // saturates low
    if (blend_colour(0, 0, 0, 1, 10, 9, 0, 0) != 10) failures++;         // (1 + 32) >>> 6 = 0
    if (blend_colour(0, 0, 0, 32, 10, 9, 0, 0) != 11) failures++;        // exactly half rounds up
    if (blend_colour(0, 0, 0, -32, 10, 9, 0, 0) != 10) failures++;       // exactly minus half rounds up

    // interpolation at the corners and halfway
    if (interpolate(32'h0000_0040, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 0, 0, 0) != 64) failures++;
    if (interpolate(32'h0000_0040, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 4, 4, 0) != 16) failures++;
    if (interpolate(32'h0000_0080, 32'h0000_0080, 32'h0000_0080, 32'h0000_0080, 3, 5, 0) != -128) failures++;
    if (interpolate(32'h0000_0001, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 4, 4, 0) != 0) failures++;
    if (interpolate(32'h0000_0002, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 4, 4, 0) != 1) failures++;

    // map positions at the tile edges
    begin
      int lower;
      int upper;
      int fraction;
      map_position(0, lower, upper, fraction);
      if (lower != 0 || upper != 0 || fraction != 4) failures++;
      map_position(4, lower, upper, fraction);
      if (lower != 0 || upper != 1 || fraction != 0) failures++;
      map_position(127, lower, upper, fraction);
      if (lower != 15 || upper != 15 || fraction != 3) failures++;
      map_position(11, lower, upper, fraction);
      if (lower != 0 || upper != 1 || fraction != 7) failures++;
    end
    return failures;
  endfunction

endpackage
