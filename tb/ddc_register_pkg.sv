package ddc_register_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import ddc_reference_pkg::*;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_ID               = 16'h0000;
  localparam logic [15:0] ADDRESS_FOCUS            = 16'h0001;
  localparam logic [15:0] ADDRESS_GAIN             = 16'h0002;
  localparam logic [15:0] ADDRESS_OFFSET           = 16'h0003;
  localparam logic [15:0] ADDRESS_FRACTION_INIT    = 16'h0004;
  localparam logic [15:0] ADDRESS_FRACTION         = 16'h0005;
  localparam logic [15:0] ADDRESS_TRACK_STEP       = 16'h0006;
  localparam logic [15:0] ADDRESS_TRACK_THRESHOLD  = 16'h0007;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_01 = 16'h0008;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_23 = 16'h0009;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_45 = 16'h000A;
  localparam logic [15:0] ADDRESS_MAG_THRESHOLD_6  = 16'h000B;
  localparam logic [15:0] ADDRESS_STATUS           = 16'h000C;
  localparam logic [15:0] ADDRESS_STAGE_0          = 16'h0010;
  localparam logic [15:0] ADDRESS_TABLE            = 16'h0018;

  // stream format 3 for the 9x9 slice and 2 for the 7x7, revision 1
  localparam logic [31:0] ID_VALUE       = (KERNEL_SIZE == 9) ? 32'h0DDC_0103 : 32'h0DDC_0102;
  localparam logic [31:0] GAIN_RESET     = 32'h0400_0400;
  localparam logic [31:0] FRACTION_RESET = 32'h1010_1010;

  localparam int STATUS_PAIR_ERROR    = 0;
  localparam int STATUS_TABLE_REFUSED = 1;
  localparam int STATUS_LINE_ERROR    = 2;
  localparam int STATUS_TABLES_BUSY   = 8;
  localparam int STATUS_BLOCKED       = 9;

  // table field of TABLE
  // At 7x7 table 0 holds both kernels, so the reflected kernel's table is
  // table 0 as well, and table 1 is no table, as table 3 is.
  localparam int TABLE_TRANSMITTED = 0;
  localparam int TABLE_REFLECTED   = KERNEL_TABLES - 1;
  localparam int TABLE_BOUNDARY    = 2;
  localparam int TABLE_NONE        = 3;
  localparam int TABLE_COUNT       = KERNEL_TABLES + 1;

  // the tables in code order, index 0 to TABLE_COUNT - 1
  function automatic int table_code(int index);
    return (index == TABLE_COUNT - 1) ? TABLE_BOUNDARY : index;
  endfunction

  function automatic bit is_table(int table_index);
    return table_index < KERNEL_TABLES || table_index == TABLE_BOUNDARY;
  endfunction

  function automatic logic [31:0] table_command(int table_index, int row, bit write_row);
    return {21'd0, write_row, 2'(table_index), 2'd0, 6'(row)};
  endfunction

  function automatic string table_name(int table_index);
    if (KERNEL_TABLES == 1 && table_index == TABLE_TRANSMITTED) return "kernel";
    if (table_index == TABLE_TRANSMITTED) return "transmitted kernel";
    if (KERNEL_TABLES == 2 && table_index == TABLE_REFLECTED) return "reflected kernel";
    if (table_index == TABLE_BOUNDARY) return "boundary";
    return "no table";
  endfunction

  // bits that a write can change
  function automatic logic [31:0] writable_mask(logic [15:0] address);
    case (address)
      ADDRESS_FOCUS:            return 32'h0000_003F;
      ADDRESS_GAIN:             return 32'h0FFF_0FFF;
      ADDRESS_OFFSET:           return 32'h07FF_07FF;
      ADDRESS_FRACTION_INIT:    return 32'h1F1F_1F1F;
      ADDRESS_TRACK_STEP:       return 32'h0000_0F0F;
      ADDRESS_TRACK_THRESHOLD:  return 32'h7FFF_FFFF;
      ADDRESS_MAG_THRESHOLD_01,
      ADDRESS_MAG_THRESHOLD_23,
      ADDRESS_MAG_THRESHOLD_45: return 32'h1FFF_1FFF;
      ADDRESS_MAG_THRESHOLD_6:  return 32'h0000_1FFF;
      ADDRESS_TABLE:            return 32'h0000_073F;
      default:
        if (address >= ADDRESS_STAGE_0 && address < ADDRESS_STAGE_0 + 8) return 32'hFFFF_FFFF;
        else return 32'h0;
    endcase
  endfunction

  // Writes to these change how pixels are processed.
  function automatic bit affects_pixels(logic [15:0] address);
    return address inside {ADDRESS_FOCUS, ADDRESS_GAIN, ADDRESS_OFFSET, ADDRESS_FRACTION_INIT,
                           ADDRESS_TRACK_STEP, ADDRESS_TRACK_THRESHOLD, ADDRESS_MAG_THRESHOLD_01,
                           ADDRESS_MAG_THRESHOLD_23, ADDRESS_MAG_THRESHOLD_45,
                           ADDRESS_MAG_THRESHOLD_6};
  endfunction

  // STICKY STATUS BIT
  // A record is a run of events on every cycle from low to high, a single
  // event somewhere between low and high (a refused table access, whose
  // crossing time is unknown), or a run of cycles in which an event may or
  // may not happen (pairing after a line error, where either is allowed).
  typedef enum bit [1:0] {EVENT_RUN, EVENT_SOMEWHERE, EVENT_MAYBE} event_kind_t;

  class sticky_history;
    longint      event_low[$];
    longint      event_high[$];
    event_kind_t event_kind[$];
    longint      clear_low = 0;
    longint      clear_high = 0;

    function void add_cycle(longint cycle, event_kind_t kind);
      int last;
      last = event_low.size() - 1;
      if (last >= 0 && event_kind[last] == kind && event_high[last] + 1 == cycle) begin
        event_high[last] = cycle;
        return;
      end
      event_low.push_back(cycle);
      event_high.push_back(cycle);
      event_kind.push_back(kind);
    endfunction

    function void set_exact(longint cycle);
      add_cycle(cycle, EVENT_RUN);
    endfunction

    function void set_maybe(longint cycle);
      add_cycle(cycle, EVENT_MAYBE);
    endfunction

    function void set_somewhere(longint low, longint high);
      event_low.push_back(low);
      event_high.push_back(high);
      event_kind.push_back(EVENT_SOMEWHERE);
    endfunction

    function void clear(longint low, longint high);
      int i;
      clear_low  = low;
      clear_high = high;
      i = 0;
      while (i < event_low.size()) begin
        if (event_high[i] < low) begin
          event_low.delete(i);
          event_high.delete(i);
          event_kind.delete(i);
        end else i++;
      end
    endfunction

    function void forget();
      event_low.delete();
      event_high.delete();
      event_kind.delete();
    endfunction

    // 1 or 0 when certain for a read sampled between read_low and read_high, -1 when either
    function int expected(longint read_low, longint read_high);
      bit surely_set, surely_clear;
      longint low, high;
      surely_set = 1'b0;
      surely_clear = 1'b1;
      foreach (event_low[i]) begin
        if (!(event_high[i] < clear_low || event_low[i] > read_high)) surely_clear = 1'b0;
        case (event_kind[i])
          EVENT_RUN: begin
            low  = event_low[i] > clear_high ? event_low[i] : clear_high;
            high = event_high[i] < read_low ? event_high[i] : read_low;
            if (low <= high) surely_set = 1'b1;
            if (event_low[i] <= clear_low && event_high[i] >= clear_high && event_high[i] <= read_low)
              surely_set = 1'b1;
          end
          EVENT_SOMEWHERE:
            if (event_low[i] >= clear_high && event_high[i] <= read_low) surely_set = 1'b1;
          default: ;
        endcase
      end
      if (surely_set) return 1;
      if (surely_clear) return 0;
      return -1;
    endfunction
  endclass

  // REGISTER FILE AND TABLES
  class ddc_register_model;
    logic [31:0]  word[32];
    logic [255:0] tables[3][64];       // by table code, the entry of code 1 unused at 7x7
    sticky_history pair_error;
    sticky_history table_refused;
    sticky_history line_error;

    function new();
      pair_error    = new();
      table_refused = new();
      line_error    = new();
      foreach (tables[t, i]) tables[t][i] = 'x;
      for (int i = 0; i < 8; i++) word[ADDRESS_STAGE_0 + i] = 'x;
      reset_compute(0);
    endfunction

    // The staging words and the tables survive a compute reset.
    function void reset_compute(longint cycle);
      for (int a = 0; a < 32; a++)
        if (a < ADDRESS_STAGE_0 || a >= ADDRESS_STAGE_0 + 8) word[a] = '0;
      word[ADDRESS_ID]            = ID_VALUE;
      word[ADDRESS_GAIN]          = GAIN_RESET;
      word[ADDRESS_FRACTION_INIT] = FRACTION_RESET;
      pair_error.forget();
      table_refused.forget();
      line_error.forget();
      pair_error.clear(cycle, cycle);
      table_refused.clear(cycle, cycle);
      line_error.clear(cycle, cycle);
    endfunction

    function void write(logic [15:0] address, logic [31:0] data, longint request_cycle,
                        longint acknowledge_cycle);
      if (address == ADDRESS_STATUS) begin
        if (data[STATUS_PAIR_ERROR]) pair_error.clear(request_cycle, acknowledge_cycle);
        if (data[STATUS_TABLE_REFUSED]) table_refused.clear(request_cycle, acknowledge_cycle);
        if (data[STATUS_LINE_ERROR]) line_error.clear(request_cycle, acknowledge_cycle);
      end else if (address < 32 && writable_mask(address) != 0) begin
        word[address] = data & writable_mask(address);
      end
    endfunction

    function logic [255:0] staging();
      logic [255:0] row;
      for (int i = 0; i < 8; i++) row[32 * i +: 32] = word[ADDRESS_STAGE_0 + i];
      return row;
    endfunction

    function void set_staging(logic [255:0] row);
      for (int i = 0; i < 8; i++) word[ADDRESS_STAGE_0 + i] = row[32 * i +: 32];
    endfunction

    // Outcome of a TABLE write: carried out, or refused somewhere between
    // refuse_low and refuse_high. TABLE takes the value either way. Table 3,
    // and table 1 at 7x7, is no table, so carrying it out changes nothing
    // else.
    function void table_write(logic [31:0] data, bit performed, longint refuse_low,
                              longint refuse_high);
      int table_index, row;
      bit write_row;
      row         = int'(data[5:0]);
      table_index = int'(data[9:8]);
      write_row   = data[10];
      word[ADDRESS_TABLE] = data & writable_mask(ADDRESS_TABLE);
      if (!performed) table_refused.set_somewhere(refuse_low, refuse_high);
      else if (is_table(table_index)) begin
        if (write_row) tables[table_index][row] = staging();
        else set_staging(tables[table_index][row]);
      end
    endfunction

    // channel 0 is transmitted, 1 is reflected
    function logic [255:0] kernel(int channel, int row);
      return channel_kernel(tables[(KERNEL_TABLES == 2) ? channel : TABLE_TRANSMITTED][row], channel);
    endfunction

    // CONFIGURATION FIELDS
    function int focus();
      return int'(word[ADDRESS_FOCUS][5:0]);
    endfunction

    function int gain(int channel);
      return int'(word[ADDRESS_GAIN][16 * channel +: 12]);
    endfunction

    function int offset(int channel);
      return int'($signed(word[ADDRESS_OFFSET][16 * channel +: 11]));
    endfunction

    function logic [31:0] fraction_init();
      return word[ADDRESS_FRACTION_INIT];
    endfunction

    // channel 0 is transmitted, 1 is reflected
    function int track_step(int channel);
      logic [3:0] field;
      field = word[ADDRESS_TRACK_STEP][8 * channel +: 4];
      return int'($signed(field));
    endfunction

    function longint track_threshold();
      return longint'(word[ADDRESS_TRACK_THRESHOLD][30:0]);
    endfunction

    function void magnitude_thresholds(output int threshold[7]);
      for (int t = 0; t < 7; t++)
        threshold[t] = int'(word[ADDRESS_MAG_THRESHOLD_01 + t / 2][16 * (t % 2) +: 13]);
    endfunction
  endclass

endpackage
