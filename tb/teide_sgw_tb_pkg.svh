// Frame, ring and CRC models for the Teide-SGW testbench
`ifndef TEIDE_SGW_TB_PKG_SVH
`define TEIDE_SGW_TB_PKG_SVH

package teide_sgw_tb_pkg;

  // verdict codes
  localparam logic [3:0] CODE_PASS          = 4'h0;
  localparam logic [3:0] CODE_CRC_ERROR     = 4'h1;
  localparam logic [3:0] CODE_LENGTH_ERROR  = 4'h2;
  localparam logic [3:0] CODE_TRUNCATED     = 4'h3;
  localparam logic [3:0] CODE_DATA_ID_ERROR = 4'h4;
  localparam logic [3:0] CODE_REPEAT        = 4'h5;
  localparam logic [3:0] CODE_JUMP          = 4'h6;
  localparam logic [3:0] CODE_TIMEOUT       = 4'h7;
  localparam logic [3:0] CODE_UNCONFIGURED  = 4'h8;
  localparam logic [3:0] CODE_NO_ROOM       = 4'h9;
  localparam logic [3:0] CODE_APPLIED       = 4'hA;
  localparam logic [3:0] CODE_REJECTED      = 4'hB;
  localparam logic [3:0] CODE_ABORTED       = 4'hC;

  localparam int MAX_FRAME  = 1522;
  localparam int CUT_BEAT   = 190;
  localparam int PAGES      = 128;
  localparam int PAGE_BEATS = 32;

  function automatic string code_name(logic [3:0] code);
    case (code)
      CODE_PASS:          return "PASS";
      CODE_CRC_ERROR:     return "CRC_ERROR";
      CODE_LENGTH_ERROR:  return "LENGTH_ERROR";
      CODE_TRUNCATED:     return "TRUNCATED";
      CODE_DATA_ID_ERROR: return "DATA_ID_ERROR";
      CODE_REPEAT:        return "COUNTER_REPEAT";
      CODE_JUMP:          return "COUNTER_JUMP";
      CODE_TIMEOUT:       return "TIMEOUT";
      CODE_UNCONFIGURED:  return "UNCONFIGURED";
      CODE_NO_ROOM:       return "NO_ROOM";
      CODE_APPLIED:       return "CONFIG_APPLIED";
      CODE_REJECTED:      return "CONFIG_REJECTED";
      CODE_ABORTED:       return "ABORTED";
      default:            return $sformatf("code_%0h", code);
    endcase
  endfunction

  function automatic bit code_stored(logic [3:0] code);
    return code <= CODE_TIMEOUT;
  endfunction

  // CRC-32P4: 0xF4ACFB13 reflected is 0xC8DF352F
  function automatic logic [31:0] crc32p4_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) begin
      value = value[0] ? ((value >> 1) ^ 32'hC8DF352F) : (value >> 1);
    end
    return value;
  endfunction

  function automatic logic [31:0] crc32p4(byte unsigned data[$], int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc32p4_byte(crc, data[i]);
    end
    return crc ^ 32'hFFFFFFFF;
  endfunction

  // xorshift64* so that a run does not depend on the simulator's generator
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int unsigned bits32();
      longint unsigned value;
      value = next();
      return value[63:32];
    endfunction

    // uniform in lo..hi, both included
    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(bits32() % (hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Host ring as written by a ring record. Every record makes a new object,
  // so that frames already addressed with the old ring still find it.
  class tb_ring;
    int          id;
    logic [5:0]  stream;
    logic [63:0] base;
    int          size;
    int          count;

    function bit holds(logic [63:0] address);
      return address >= base && address < base + 64'(size) * 2048;
    endfunction

    function logic [63:0] slot_address();
      return base + 64'(count % size) * 2048;
    endfunction
  endclass

  class tb_frame;
    int          id;
    byte unsigned octets[$];
    logic [5:0]  stream;
    bit          config_frame;
    logic [7:0]  tuser;
    int          gap = 1;
    int          beat_gap = 0;
    longint      not_before = -1;

    // generator's view, used by build()
    int          gen_header = 14;
    logic [15:0] gen_length;
    logic [15:0] gen_counter;
    logic [31:0] gen_data_id;
    logic [31:0] gen_crc_flip = 0;

    // parsed as the specification reads the wire
    int          cut_length;
    bit          truncated;
    bit          runt;
    bit          length_bad;
    int          header;
    logic [15:0] length;
    logic [15:0] counter;
    logic [31:0] data_id;
    logic [31:0] crc_received;
    int          payload;
    byte unsigned stored[$];
    bit          crc_ok;
    int          beats;
    int          cut_index;
    bit          records_ok;

    // scenario expectations (-1: none)
    int          want = -1;
    bit          must_admit;
    bit          must_no_room;
    bit          queue_may_fill;

    // ingress and verdict tracking
    longint      first_cycle = -1;
    longint      cut_cycle = -1;
    longint      due_cycle = -1;
    bit          verdict_optional;
    bit          verdict_seen;
    logic [3:0]  code;

    // admission snapshot, taken at the first beat
    bit          snap_valid;
    bit          snap_entries_ok;
    bit          snap_pages_ok;
    bit          snap_share_ok;
    bit          snap_cover_ok;
    int          snap_stream_pages;
    bit          counted;

    // host side
    tb_ring      ring;
    bit          uncertain;
    bit          cut_short;
    bit          arrived;
    logic [63:0] slot;
    int          slot_count;
    logic [63:0] first_address;
    realtime     done_time_ns;

    function int words();
      return (payload + 7) / 8;
    endfunction

    function int pages();
      return (1 + words() + PAGE_BEATS - 1) / PAGE_BEATS;
    endfunction

    // Write the E2E header with the generator's fields. The CRC covers
    // Length, Counter, Data ID and the data bytes that Length names.
    function void build();
      byte unsigned covered[$];
      int data_bytes;
      logic [31:0] crc;
      int h;
      h = gen_header;
      if (octets.size() < h + 12) return;
      octets[h]     = gen_length[15:8];
      octets[h + 1] = gen_length[7:0];
      octets[h + 2] = gen_counter[15:8];
      octets[h + 3] = gen_counter[7:0];
      octets[h + 4] = gen_data_id[31:24];
      octets[h + 5] = gen_data_id[23:16];
      octets[h + 6] = gen_data_id[15:8];
      octets[h + 7] = gen_data_id[7:0];
      data_bytes = int'(gen_length) - 12;
      if (data_bytes < 0) data_bytes = 0;
      if (data_bytes > octets.size() - h - 12) data_bytes = octets.size() - h - 12;
      if (h + 12 + data_bytes > MAX_FRAME) data_bytes = MAX_FRAME - h - 12;
      for (int i = 0; i < 8; i++) covered.push_back(octets[h + i]);
      for (int i = 0; i < data_bytes; i++) covered.push_back(octets[h + 12 + i]);
      crc = crc32p4(covered, covered.size()) ^ gen_crc_flip;
      octets[h + 8]  = crc[31:24];
      octets[h + 9]  = crc[23:16];
      octets[h + 10] = crc[15:8];
      octets[h + 11] = crc[7:0];
    endfunction

    function void parse();
      int received;
      logic [15:0] tpid;
      stored.delete();
      truncated = octets.size() > MAX_FRAME;
      cut_length = truncated ? MAX_FRAME : octets.size();
      beats = (octets.size() + 7) / 8;
      cut_index = truncated ? CUT_BEAT : beats - 1;
      header = 14;
      if (cut_length >= 14) begin
        tpid = {octets[12], octets[13]};
        if (tpid == 16'h8100 || tpid == 16'h88A8) header = 18;
      end
      for (int i = 0; i < 8; i++) begin
        stored.push_back((header + i < cut_length) ? octets[header + i] : 8'h00);
      end
      crc_received = 0;
      for (int i = 0; i < 4; i++) begin
        crc_received = {crc_received[23:0], (header + 8 + i < cut_length) ? octets[header + 8 + i] : 8'h00};
      end
      length  = {stored[0], stored[1]};
      counter = {stored[2], stored[3]};
      data_id = {stored[4], stored[5], stored[6], stored[7]};
      runt = cut_length < header + 12;
      length_bad = 0;
      payload = 0;
      if (runt) begin
        length_bad = 1;
      end else begin
        received = cut_length - header - 12;
        if (length < 12) begin
          length_bad = 1;
        end else if (int'(length) - 12 > received) begin
          length_bad = 1;
          payload = received;
        end else begin
          payload = int'(length) - 12;
        end
      end
      for (int i = 0; i < payload; i++) stored.push_back(octets[header + 12 + i]);
      crc_ok = crc32p4(stored, stored.size()) == crc_received;
      records_ok = payload % 16 == 0 && payload >= 16 && payload <= 128;
      for (int r = 0; r < payload / 16 && r < 8; r++) begin
        logic [7:0] target;
        logic [7:0] index;
        target = stored[8 + 16 * r];
        index  = stored[9 + 16 * r];
        if (target < 1 || target > 4) records_ok = 0;
        if (target >= 1 && target <= 3 && index > 63) records_ok = 0;
        if (target == 4 && index != 0) records_ok = 0;
      end
    endfunction

    function int record_count();
      return payload / 16;
    endfunction

    function logic [7:0] record_target(int r);
      return stored[8 + 16 * r];
    endfunction

    function logic [7:0] record_index(int r);
      return stored[9 + 16 * r];
    endfunction

    function logic [63:0] record_value(int r);
      logic [63:0] value;
      value = 0;
      for (int i = 0; i < 8; i++) value = {value[55:0], stored[16 + 16 * r + i]};
      return value;
    endfunction

    // payload byte i as the slot must hold it
    function logic [7:0] slot_byte(int i);
      return (i < payload) ? stored[8 + i] : 8'h00;
    endfunction

    function string describe();
      return $sformatf("frame %0d (stream %0d, %0s%0d bytes)", id, stream,
                       config_frame ? "config, " : "", octets.size());
    endfunction
  endclass

endpackage

`endif
