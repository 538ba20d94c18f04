// ------------------------------------------------------------------
// fascia_attn_tb_pkg.sv
// Reference arithmetic for the top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

package fascia_attn_tb_pkg;

  localparam int PIXELS   = 256;
  localparam int CHANNELS = 16;
  localparam int LANES    = 8;
  localparam int GROUPS   = PIXELS / LANES;

  // Columns of the build, for the length of a key slot
`ifdef ATTN_COLUMNS
  localparam int COLUMNS     = `ATTN_COLUMNS;
`else
  localparam int COLUMNS     = 16;
`endif
  localparam int SLOT_CYCLES = CHANNELS / COLUMNS;

  typedef logic [127:0] pixel_t;

  // ------------------------------------------------------------------
  // Exp2 table, E[f] = floor(2^15 * 2^(-f/64) + 0.5)
  // ------------------------------------------------------------------

  localparam int EXP2_TABLE [64] = '{
    32768, 32415, 32066, 31720, 31379, 31041, 30706, 30376,
    30048, 29725, 29405, 29088, 28774, 28464, 28158, 27855,
    27554, 27258, 26964, 26674, 26386, 26102, 25821, 25543,
    25268, 24995, 24726, 24460, 24196, 23936, 23678, 23423,
    23170, 22921, 22674, 22430, 22188, 21949, 21713, 21479,
    21247, 21019, 20792, 20568, 20347, 20127, 19911, 19696,
    19484, 19274, 19066, 18861, 18658, 18457, 18258, 18061,
    17867, 17674, 17484, 17296, 17109, 16925, 16743, 16562
  };

  // ------------------------------------------------------------------
  // Round half to even, then saturate to INT8
  // ------------------------------------------------------------------

  function automatic logic [7:0] normalize(int accumulator, int sum);
    int quotient;
    int remainder;
    quotient = accumulator / sum;
    if (accumulator % sum != 0 && accumulator < 0)
      quotient -= 1;
    remainder = accumulator - quotient * sum;
    if (2 * remainder > sum || (2 * remainder == sum && quotient[0]))
      quotient += 1;
    if (quotient > 127)
      quotient = 127;
    if (quotient < -128)
      quotient = -128;
    return quotient[7:0];
  endfunction

  // ------------------------------------------------------------------
  // Rows and results
  // ------------------------------------------------------------------

  class row_result;
    int     window = 0;
    int     scale  = 0;
    pixel_t pixels [PIXELS];
  endclass

  class attn_row;
    int     id                  = 0;
    string  name                = "";
    pixel_t queries [PIXELS];
    pixel_t keys    [PIXELS];
    pixel_t values  [PIXELS];
    bit     has_model_result    = 0;
    int     model_window        = 0;
    int     model_scale         = 0;
    pixel_t model_result [PIXELS];
    bit     needs_single_config = 0;
    longint ready_ps            = 0;
    longint first_output_ps     = 0;
    longint drained_ps          = 0;
    longint start_lower_ps      = 0;
    int     used_window         = -1;

    // Keys of each query in ascending order, window and scale from result
    function void attend(row_result result);
      int     query_channels [PIXELS][CHANNELS];
      int     key_channels   [PIXELS][CHANNELS];
      int     value_channels [PIXELS][CHANNELS];
      int     accumulator    [CHANNELS];
      int     sum;
      int     dot;
      int     maximum;
      longint t;
      int     u;
      int     rise;
      int     di;
      int     p;
      int     first;
      logic signed [7:0] byte_value;

      // Unpack channels
      for (int i = 0; i < PIXELS; i++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          byte_value = queries[i][8*c +: 8];
          query_channels[i][c] = int'(byte_value);
          byte_value = keys[i][8*c +: 8];
          key_channels[i][c] = int'(byte_value);
          byte_value = values[i][8*c +: 8];
          value_channels[i][c] = int'(byte_value);
        end
      end

      for (int i = 0; i < PIXELS; i++) begin
        first = (i > result.window) ? i - result.window : 0;
        maximum = 0;
        sum = 0;
        for (int c = 0; c < CHANNELS; c++)
          accumulator[c] = 0;

        for (int j = first; j <= i; j++) begin
          dot = 0;
          for (int c = 0; c < CHANNELS; c++)
            dot += query_channels[i][c] * key_channels[j][c];
          t = (longint'(dot) * longint'(result.scale)) >>> 10;
          u = int'((t + 63) >>> 6);

          if (j == first) begin
            maximum = u;
            rise = 0;
          end else if (u > maximum) begin
            rise = u - maximum;
            maximum = u;
          end else begin
            rise = 0;
          end

          // The accumulators stay within 31 bits, so a rise clamped to 31 is exact
          di = maximum - u;
          p = (di >= 16) ? 0 : EXP2_TABLE[6'(longint'(u) * 64 - t)] >> di;
          if (rise > 31)
            rise = 31;
          for (int c = 0; c < CHANNELS; c++)
            accumulator[c] = (accumulator[c] >>> rise) + p * value_channels[j][c];
          sum = (sum >> rise) + p;
        end

        for (int c = 0; c < CHANNELS; c++)
          result.pixels[i][8*c +: 8] = normalize(accumulator[c], sum);
      end
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Bus cycles of one row
  // ------------------------------------------------------------------

  function automatic int row_min_cycles(int window);
    int cycles;
    cycles = 0;
    for (int g = 0; g < GROUPS; g++)
      cycles += LANES / 2 + SLOT_CYCLES * (LANES + ((LANES * g < window) ? LANES * g : window));
    return cycles;
  endfunction

endpackage
