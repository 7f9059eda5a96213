package ddc_frame_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ddc_reference_pkg::*;
  import ddc_stream_pkg::*;

  localparam int SUBPIXEL = 64;  // scene units per pixel

  function automatic int clip_level(int value);
    return value < 0 ? 0 : (value > 1023 ? 1023 : value);
  endfunction

  // SCENE
  // A mask image made of one profile across the tap and one down the swath,
  // in units of 1/64 pixel, so that the coverage and both captured images can
  // be taken from it at any sub-pixel position. Triangle waves and ramps are
  // linear between their corners, and stripes have sharp edges.
  typedef enum int {PROFILE_FLAT, PROFILE_TRIANGLE, PROFILE_RAMP, PROFILE_STRIPES} profile_kind_t;

  typedef struct {
    profile_kind_t kind;
    int            period;
    int            start;   // phase of a wave or stripe, foot of a ramp
    int            length;  // width of a stripe, length of a ramp
  } profile_t;

  class ddc_scene;
    profile_t across = '{PROFILE_FLAT, 1, 0, 1};
    profile_t down   = '{PROFILE_FLAT, 1, 0, 1};
    real      weight_across = 0.5;
    real      across_mean[int];
    real      down_mean[int];

    static function real profile_value(profile_t profile, real position);
      real t;
      case (profile.kind)
        PROFILE_TRIANGLE: begin
          t = (position - profile.start) / profile.period;
          t = t - $floor(t);
          return t < 0.5 ? 2.0 * t : 2.0 - 2.0 * t;
        end
        PROFILE_RAMP: begin
          t = (position - profile.start) / profile.length;
          return t < 0.0 ? 0.0 : (t > 1.0 ? 1.0 : t);
        end
        PROFILE_STRIPES: begin
          t = position - profile.start;
          t = t - profile.period * $floor(t / profile.period);
          return t < profile.length ? 1.0 : 0.0;
        end
        default: return 0.0;
      endcase
    endfunction

    // mean over [low, low + 64), sampled at the centre of every unit
    static function real box_mean(profile_t profile, int low);
      real sum;
      sum = 0.0;
      for (int k = 0; k < SUBPIXEL; k++) sum += profile_value(profile, real'(low + k) + 0.5);
      return sum / SUBPIXEL;
    endfunction

    // the level of the square [y, y + 64) x [x, x + 64), 0 to 1023
    function int level(int y, int x);
      real mean;
      if (!across_mean.exists(x)) across_mean[x] = box_mean(across, x);
      if (!down_mean.exists(y)) down_mean[y] = box_mean(down, y);
      mean = weight_across * across_mean[x] + (1.0 - weight_across) * down_mean[y];
      return clip_level(int'($floor(mean * 1023.0 + 0.5)));
    endfunction
  endclass

  // FRAME
  // One frame: the coverage image with its apron, the two captured images
  // with theirs, and the cycle-by-cycle pin values that carry them.
  class ddc_frame;
    int rows;
    int coverage[];      // (rows + 2 APRON) lines of COVERAGE_WIDTH, image rows and columns from -APRON
    int transmitted[];   // (rows + 1) lines of 513, rows -1 to rows - 1, columns -1 to 511
    int reflected[];
    pixel_inputs_t block[$];

    function new(int rows);
      this.rows   = rows;
      coverage    = new[(rows + APRON_LINES) * COVERAGE_WIDTH];
      transmitted = new[(rows + 1) * CAPTURED_LINE];
      reflected   = new[(rows + 1) * CAPTURED_LINE];
    endfunction

    // image coordinates, aprons included
    function void set_coverage(int y, int x, int value);
      coverage[(y + APRON) * COVERAGE_WIDTH + x + APRON] = clip_level(value);
    endfunction

    function int get_coverage(int y, int x);
      return coverage[(y + APRON) * COVERAGE_WIDTH + x + APRON];
    endfunction

    function void set_captured(int y, int x, int value_t, int value_r);
      transmitted[(y + 1) * CAPTURED_LINE + x + 1] = clip_level(value_t);
      reflected[(y + 1) * CAPTURED_LINE + x + 1]   = clip_level(value_r);
    endfunction

    // COVERAGE PATTERNS
    function void coverage_random(int low = 0, int high = 1023);
      foreach (coverage[i]) coverage[i] = $urandom_range(high, low);
    endfunction

    function void coverage_extremes();
      foreach (coverage[i]) coverage[i] = $urandom_range(1) ? 1023 : 0;
    endfunction

    function void coverage_ramp(int base, int slope_x, int slope_y);
      for (int y = -APRON; y < rows + APRON; y++)
        for (int x = -APRON; x < CAPTURED_WIDTH + APRON; x++)
          set_coverage(y, x, base + slope_x * x + slope_y * y);
    endfunction

    // Rectangles with edges on a 1/16 pixel grid, each pixel covered by the
    // largest overlap, which is close to a rasterized mask.
    function void coverage_mask(int shapes);
      int left[], right[], top[], bottom[];
      int overlap_x, overlap_y, best, covered;
      left   = new[shapes];
      right  = new[shapes];
      top    = new[shapes];
      bottom = new[shapes];
      for (int s = 0; s < shapes; s++) begin
        left[s]   = $urandom_range((CAPTURED_WIDTH + 2 * APRON) * 16) - APRON * 16;
        right[s]  = left[s] + $urandom_range(40 * 16, 16);
        top[s]    = $urandom_range((rows + 2 * APRON) * 16) - APRON * 16;
        bottom[s] = top[s] + $urandom_range(12 * 16, 16);
      end
      for (int y = -APRON; y < rows + APRON; y++)
        for (int x = -APRON; x < CAPTURED_WIDTH + APRON; x++) begin
          best = 0;
          for (int s = 0; s < shapes; s++) begin
            overlap_x = span(x * 16, x * 16 + 16, left[s], right[s]);
            overlap_y = span(y * 16, y * 16 + 16, top[s], bottom[s]);
            covered = overlap_x * overlap_y;
            if (covered > best) best = covered;
          end
          set_coverage(y, x, (best * 1023 + 128) / 256);
        end
    endfunction

    static function int span(int low, int high, int shape_low, int shape_high);
      int first, last;
      first = low > shape_low ? low : shape_low;
      last  = high < shape_high ? high : shape_high;
      return last > first ? last - first : 0;
    endfunction

    // Coverage pixel (y, x) is the mask over the square centred on captured
    // position (y - 1/2, x - 1/2).
    function void coverage_from_scene(ddc_scene scene);
      for (int y = -APRON; y < rows + APRON; y++)
        for (int x = -APRON; x < CAPTURED_WIDTH + APRON; x++)
          set_coverage(y, x, scene.level((y - 1) * SUBPIXEL, (x - 1) * SUBPIXEL));
    endfunction

    // CAPTURED PATTERNS
    function void captured_random(int low = 0, int high = 1023);
      for (int y = -1; y < rows; y++)
        for (int x = -1; x < CAPTURED_WIDTH; x++)
          set_captured(y, x, $urandom_range(high, low), $urandom_range(high, low));
    endfunction

    // transmitted follows the coverage and reflected its complement, both
    // shifted by up to a pixel and with noise
    function void captured_from_coverage(int noise, int shift_x, int shift_y);
      int level;
      for (int y = -1; y < rows; y++)
        for (int x = -1; x < CAPTURED_WIDTH; x++) begin
          level = get_coverage(y + shift_y, x + shift_x);
          set_captured(y, x, level + $urandom_range(2 * noise) - noise,
                       1023 - level + $urandom_range(2 * noise) - noise);
        end
    endfunction

    function void captured_row_levels(int y, int low_t, int high_t, int low_r, int high_r);
      for (int x = -1; x < CAPTURED_WIDTH; x++)
        set_captured(y, x, $urandom_range(high_t, low_t), $urandom_range(high_r, low_r));
    endfunction

    // Captured pixel (y, x) images the mask over the square centred on
    // (y + dy/32, x + dx/32), the displacement given per channel in 1/32
    // pixel. Transmitted light falls where the mask covers, reflected light
    // rises.
    function void captured_from_scene(ddc_scene scene, int dx_t, int dy_t, int dx_r, int dy_r);
      for (int y = -1; y < rows; y++)
        for (int x = -1; x < CAPTURED_WIDTH; x++)
          set_captured(y, x,
                       1023 - scene.level(y * SUBPIXEL + 2 * dy_t - 32, x * SUBPIXEL + 2 * dx_t - 32),
                       scene.level(y * SUBPIXEL + 2 * dy_r - 32, x * SUBPIXEL + 2 * dx_r - 32));
    endfunction

    // PIN SEQUENCE
    // Line k of the coverage frame starts at cycle 528 k of the block, and
    // captured pixel (r, c) follows coverage pixel (r + APRON, c + APRON),
    // which is pixel c + 2 APRON of line r + 2 APRON, by SKEW.
    function void build();
      pixel_inputs_t pins;
      int last_line, r, c;
      block.delete();
      last_line = rows + APRON_LINES - 1;
      for (int k = 0; k <= last_line; k++)
        for (int p = 0; p < LINE_PERIOD; p++) begin
          pins = '0;
          if (p < COVERAGE_WIDTH) begin
            pins.cov_valid = 1'b1;
            pins.cov_sof   = (k == 0 && p == 0);
            pins.cov_sol   = (p == 0);
            pins.cov_eof   = (k == last_line && p == COVERAGE_WIDTH - 1);
            pins.cov_pixel = 10'(coverage[k * COVERAGE_WIDTH + p]);
          end
          r = k - APRON_LINES;
          c = p - APRON_LINES - SKEW;
          if (r >= -1 && c >= -1 && c < CAPTURED_WIDTH) begin
            pins.cap_valid       = 1'b1;
            pins.cap_sof         = (r == -1 && c == -1);
            pins.cap_sol         = (c == -1);
            pins.cap_eof         = (r == rows - 1 && c == CAPTURED_WIDTH - 1);
            pins.cap_transmitted = 10'(transmitted[(r + 1) * CAPTURED_LINE + c + 1]);
            pins.cap_reflected   = 10'(reflected[(r + 1) * CAPTURED_LINE + c + 1]);
          end
          block.push_back(pins);
        end
    endfunction

    function int coverage_offset(int line, int column);
      return line * LINE_PERIOD + column;
    endfunction

    // row and column from -1, the apron
    function int captured_offset(int row, int column);
      return (row + APRON_LINES) * LINE_PERIOD + column + APRON_LINES + SKEW;
    endfunction

    // BROKEN STREAMS
    // A pause of one cycle at the given pixel, the rest of its line a cycle late.
    function void pause_coverage(int line, int column);
      int at, line_end;
      at = coverage_offset(line, column);
      line_end = (at / LINE_PERIOD + 1) * LINE_PERIOD;
      for (int p = line_end - 1; p > at; p--) copy_coverage(p, p - 1);
      clear_coverage(at);
    endfunction

    // one pixel missing, the rest of its line on time
    function void lose_coverage(int line, int column);
      clear_coverage(coverage_offset(line, column));
    endfunction

    // one pixel more than a line
    function void extend_coverage_line(int line);
      int at;
      at = coverage_offset(line, COVERAGE_WIDTH);
      copy_coverage(at, at - 1);
      block[at].cov_sof = 1'b0;
      block[at].cov_sol = 1'b0;
      block[at].cov_eof = 1'b0;
    endfunction

    // The line starts late with its first pixels and is cut short by the
    // cov_sol of the next line, with no gap.
    function void shorten_coverage_line(int line, int pixels);
      int first;
      first = coverage_offset(line, LINE_PERIOD - pixels);
      for (int i = pixels - 1; i >= 0; i--) copy_coverage(first + i, coverage_offset(line, i));
      for (int p = coverage_offset(line, 0); p < first; p++) clear_coverage(p);
    endfunction

    // The line starts the given number of cycles early, and the rest of the
    // frame comes that much earlier, each captured pixel with the coverage
    // pixel that it pairs with. A start before the end of the line ahead
    // cuts that line short. Keep such cuts to lines 1 to PAIRED_FROM, since
    // the captured pixels paired with the lost tail of a later line would stay.
    function void start_line_early(int line, int cycles);
      int start;
      start = coverage_offset(line, 0);
      for (int p = start; p < block.size(); p++) copy_coverage(p - cycles, p);
      for (int p = start + SKEW; p < block.size(); p++) copy_captured(p - cycles, p);
      block = block[0 : block.size() - cycles - 1];
    endfunction

    function void move_coverage_eof(int line, int column);
      foreach (block[p]) block[p].cov_eof = 1'b0;
      block[coverage_offset(line, column)].cov_eof = 1'b1;
    endfunction

    function void pause_captured(int row, int column);
      int at, line_end;
      at = captured_offset(row, column);
      line_end = (at / LINE_PERIOD + 1) * LINE_PERIOD;
      for (int p = line_end - 1; p > at; p--) copy_captured(p, p - 1);
      clear_captured(at);
    endfunction

    // a captured pixel with no markers in the blanking after the given row
    function void extra_captured(int row);
      int at;
      at = captured_offset(row, CAPTURED_WIDTH);
      block[at].cap_valid       = 1'b1;
      block[at].cap_transmitted = 10'($urandom());
      block[at].cap_reflected   = 10'($urandom());
    endfunction

    // the captured frame later by the given number of cycles
    function void delay_captured(int cycles);
      int size;
      size = block.size();
      for (int i = 0; i < cycles; i++) block.push_back('0);
      for (int p = size + cycles - 1; p >= cycles; p--) copy_captured(p, p - cycles);
      for (int p = 0; p < cycles; p++) clear_captured(p);
    endfunction

    // the captured frame earlier by the given number of cycles
    function void advance_captured(int cycles);
      for (int p = 0; p < block.size(); p++)
        if (p + cycles < block.size()) copy_captured(p, p + cycles);
        else clear_captured(p);
    endfunction

    // the Sobel gradient of coverage pixel (y, x), from the frame's image
    function void gradient(int y, int x, output int gradient_x, output int gradient_y);
      gradient_x = (get_coverage(y - 1, x + 1) + 2 * get_coverage(y, x + 1) + get_coverage(y + 1, x + 1))
                 - (get_coverage(y - 1, x - 1) + 2 * get_coverage(y, x - 1) + get_coverage(y + 1, x - 1));
      gradient_y = (get_coverage(y + 1, x - 1) + 2 * get_coverage(y + 1, x) + get_coverage(y + 1, x + 1))
                 - (get_coverage(y - 1, x - 1) + 2 * get_coverage(y - 1, x) + get_coverage(y - 1, x + 1));
    endfunction

    function void remove_coverage();
      foreach (block[p]) clear_coverage(p);
    endfunction

    function void remove_captured();
      foreach (block[p]) clear_captured(p);
    endfunction

    function void copy_coverage(int to, int from);
      block[to].cov_valid = block[from].cov_valid;
      block[to].cov_sof   = block[from].cov_sof;
      block[to].cov_sol   = block[from].cov_sol;
      block[to].cov_eof   = block[from].cov_eof;
      block[to].cov_pixel = block[from].cov_pixel;
    endfunction

    function void clear_coverage(int at);
      block[at].cov_valid = 1'b0;
      block[at].cov_sof   = 1'b0;
      block[at].cov_sol   = 1'b0;
      block[at].cov_eof   = 1'b0;
      block[at].cov_pixel = '0;
    endfunction

    function void copy_captured(int to, int from);
      block[to].cap_valid       = block[from].cap_valid;
      block[to].cap_sof         = block[from].cap_sof;
      block[to].cap_sol         = block[from].cap_sol;
      block[to].cap_eof         = block[from].cap_eof;
      block[to].cap_transmitted = block[from].cap_transmitted;
      block[to].cap_reflected   = block[from].cap_reflected;
    endfunction

    function void clear_captured(int at);
      block[at].cap_valid       = 1'b0;
      block[at].cap_sof         = 1'b0;
      block[at].cap_sol         = 1'b0;
      block[at].cap_eof         = 1'b0;
      block[at].cap_transmitted = '0;
      block[at].cap_reflected   = '0;
    endfunction
  endclass

endpackage
