// Plainsong-HDM reference model

package hdm_reference_model_pkg;

  localparam int MT_DEPTH = 32;

  // M2S opcodes
  localparam int OP_MEMINV = 0;
  localparam int OP_MEMRD = 1;
  localparam int OP_BICONFLICT = 4;
  localparam int OP_MEMWR = 1;
  localparam int OP_MEMWRPTL = 2;

  // S2M NDR opcodes
  localparam int NDR_CMP = 0;
  localparam int NDR_CMP_S = 1;
  localparam int NDR_CMP_E = 2;
  localparam int NDR_BICONFLICT_ACK = 4;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_CONTROL = 12'h008;
  localparam bit [11:0] REG_DECODE_MISS_COUNT = 12'h010;
  localparam bit [11:0] REG_DECODE_MISS_ADDR_LO = 12'h014;
  localparam bit [11:0] REG_DECODE_MISS_ADDR_HI = 12'h018;
  localparam bit [11:0] REG_STRAY_CPL_COUNT = 12'h01C;
  localparam bit [11:0] REG_BIRSP_ERROR_COUNT = 12'h020;
  localparam bit [11:0] REG_WINDOW = 12'h100;
  localparam bit [11:0] REG_EXTENT_INDEX = 12'h200;
  localparam bit [11:0] REG_EXTENT_DATA = 12'h204;
  localparam bit [31:0] ID_VALUE = 32'h48444D31;

  // Defined bits of the read-write registers
  localparam bit [31:0] WINDOW_CTRL_MASK = 32'h000F_F7F1;
  localparam bit [31:0] WINDOW_BASE_MASK = 32'h00FF_FFFF;
  localparam bit [31:0] WINDOW_SIZE_MASK = 32'h00FF_FFFF;
  localparam bit [31:0] WINDOW_DPA_MASK = 32'h0000_0FFF;
  localparam bit [31:0] EXTENT_DATA_MASK = 32'h0000_3FF7;

  typedef enum int {
    KIND_MEMINV,
    KIND_MEMRD,
    KIND_BICONFLICT,
    KIND_MEMWR,
    KIND_MEMWRPTL
  } message_kind_e;

  typedef struct {
    bit miss;
    int window;
    longint dpa;
    int sub;
    bit [33:0] media;
  } decode_t;

  // Header builders
  function automatic bit [99:0] req_header(int opcode, int meta, int tag, int ld, longint hpa);
    bit [99:0] header;
    header = '0;
    header[3:0] = opcode[3:0];
    header[5:4] = meta[1:0];
    header[21:6] = tag[15:0];
    header[25:22] = ld[3:0];
    header[71:26] = hpa[51:6];
    return header;
  endfunction

  function automatic bit [99:0] rwd_header(int opcode, int meta, int tag, int ld, longint hpa, bit poison);
    bit [99:0] header;
    header = req_header(opcode, meta, tag, ld, hpa);
    header[72] = poison;
    return header;
  endfunction

  function automatic bit [31:0] birsp_word(int opcode, int bi_tag, int ld);
    bit [31:0] word;
    word = '0;
    word[3:0] = opcode[3:0];
    word[15:4] = bi_tag[11:0];
    word[19:16] = ld[3:0];
    return word;
  endfunction

  function automatic int ways_of_code(int code);
    case (code)
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 8;
      4: return 16;
      8: return 3;
      9: return 6;
      10: return 12;
      default: return 0;
    endcase
  endfunction

  // A point in time that later outputs may depend on
  class hdm_event;
    int cycle = -1;
    string name;

    function new(string name = "");
      this.name = name;
    endfunction

    function void fire(int now);
      if (cycle < 0) cycle = now;
    endfunction

    function bit fired_before(int now);
      return cycle >= 0 && cycle < now;
    endfunction
  endclass

  // One M2S message as the link layer sends it
  class hdm_message;
    bit rwd;
    bit [99:0] header;
    bit [511:0] data;
    bit [63:0] mask;
    int not_before;
    int arrival = -1;
    int order;
    string label;

    function int opcode();
      return int'(header[3:0]);
    endfunction

    function int meta();
      return int'(header[5:4]);
    endfunction

    function int tag();
      return int'(header[21:6]);
    endfunction

    function int ld();
      return int'(header[25:22]);
    endfunction

    function longint hpa();
      longint address;
      address = 0;
      address[51:6] = header[71:26];
      return address;
    endfunction

    function message_kind_e kind();
      if (rwd) return (opcode() == OP_MEMWRPTL) ? KIND_MEMWRPTL : KIND_MEMWR;
      if (opcode() == OP_MEMINV) return KIND_MEMINV;
      if (opcode() == OP_BICONFLICT) return KIND_BICONFLICT;
      return KIND_MEMRD;
    endfunction
  endclass

  class hdm_expect_ndr;
    int opcode;
    int meta;
    int tag;
    int ld;
    hdm_event deps[$];
    hdm_event armed;
    hdm_event seen;
    string label;

    function new();
      seen = new("ndr");
    endfunction
  endclass

  class hdm_expect_req;
    int sub;
    bit write;
    bit poison;
    bit [33:0] media;
    int tag;
    int ld;
    bit rwd;
    longint line;
    int seq;
    bit held;
    bit loose;
    int epoch = -1;
    bit partial;
    bit [511:0] data;
    bit [63:0] mask;
    int wtag = -1;
    int gen = -1;
    int wd_wtag = -1;
    int observed_epoch = -1;
    int arrival;
    hdm_event deps[$];
    hdm_event issued;
    hdm_event data_sent;
    hdm_event completed;
    hdm_expect_ndr cmp;
    string label;

    function new();
      issued = new("issue");
      data_sent = new("data");
      completed = new("completion");
    endfunction
  endclass

  class hdm_pending_bi;
    longint line;
    longint hpa_line;
    int ld;
    int bank;
    int set;
    int bi_tag = -1;
    hdm_event seen;
    hdm_event answered;
    hdm_expect_req held_writes[$];

    function new();
      seen = new("bisnp");
      answered = new("birsp");
    endfunction
  endclass

  // A message inside the model, from arrival to its decision
  class hdm_item;
    hdm_message message;
    message_kind_e kind;
    decode_t target;
    longint line;
    bit held;
    hdm_event deps[$];
    hdm_expect_req request;
  endclass

  class hdm_line_state;
    hdm_expect_req writes[$];
    hdm_item held[$];
    hdm_pending_bi bi;
  endclass

  class hdm_reference_model;
    int now;
    int errors;
    int error_prints;

    // Registers
    bit [31:0] window_ctrl[8];
    bit [31:0] window_base[8];
    bit [31:0] window_size[8];
    bit [31:0] window_dpa[8];
    bit [31:0] extent_entry[1024];
    bit extent_known[1024];
    bit [31:0] control;
    int extent_index;
    bit [31:0] decode_miss_count;
    bit [31:0] decode_miss_lo;
    bit [31:0] decode_miss_hi;
    bit [31:0] stray_count;
    bit [31:0] birsp_error_count;

    // Snoop filter
    bit filter_valid[4][256][4];
    longint filter_line[4][256][4];
    longint filter_hpa[4][256][4];
    int filter_ld[4][256][4];
    int victim_pointer[4];

    // Ordering state
    hdm_line_state lines[longint];
    hdm_expect_req expected_requests[$];
    hdm_expect_req by_tag[int];
    hdm_expect_req writes_in_flight[$];
    hdm_expect_req reads_in_flight[4][$];
    hdm_expect_ndr expected_ndrs[$];
    hdm_pending_bi back_invalidates[$];
    int pending_bi_count;
    int next_seq;

    // Read epochs as the block should keep them
    int epoch_now[4];
    int switches_waiting[4];
    int epoch_count[4][2];
    int uncertain_until[4];
    int issued_reads[4][2];

    bit strict_bisnp_order;
    int decode_misses_seen;

    function new();
      errors = 0;
      error_prints = 0;
      strict_bisnp_order = 1;
      for (int i = 0; i < 1024; i++) extent_known[i] = 0;
      reset();
    endfunction

    function void fail(string text);
      errors++;
      if (error_prints < 40) $display("BENCH ERROR cycle %0d: %s", now, text);
      error_prints++;
    endfunction

    // Core reset: registers, filter and ordering state, but not the extent map
    function void reset();
      for (int i = 0; i < 8; i++) begin
        window_ctrl[i] = 0;
        window_base[i] = 0;
        window_size[i] = 0;
        window_dpa[i] = 0;
      end
      control = 16;
      extent_index = 0;
      decode_miss_count = 0;
      decode_miss_lo = 0;
      decode_miss_hi = 0;
      stray_count = 0;
      birsp_error_count = 0;
      for (int b = 0; b < 4; b++) begin
        victim_pointer[b] = 0;
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 4; w++) filter_valid[b][s][w] = 0;
      end
      lines.delete();
      expected_requests.delete();
      by_tag.delete();
      writes_in_flight.delete();
      expected_ndrs.delete();
      back_invalidates.delete();
      pending_bi_count = 0;
      next_seq = 0;
      for (int n = 0; n < 4; n++) begin
        reads_in_flight[n].delete();
        epoch_now[n] = 0;
        switches_waiting[n] = 0;
        uncertain_until[n] = 0;
        for (int e = 0; e < 2; e++) begin
          epoch_count[n][e] = 0;
          issued_reads[n][e] = 0;
        end
      end
    endfunction

    function int bi_cap();
      int field;
      field = int'(control[4:0]);
      if (field == 0) return 1;
      if (field > 16) return 16;
      return field;
    endfunction

    // Register writes as the block should take them
    function void register_write(bit [11:0] address, bit [31:0] value);
      int window;
      if (address >= REG_WINDOW && address < REG_WINDOW + 12'h080) begin
        window = (address - REG_WINDOW) >> 4;
        case (address[3:0])
          4'h0: window_ctrl[window] = value & WINDOW_CTRL_MASK;
          4'h4: window_base[window] = value & WINDOW_BASE_MASK;
          4'h8: window_size[window] = value & WINDOW_SIZE_MASK;
          4'hC: window_dpa[window] = value & WINDOW_DPA_MASK;
          default: ;
        endcase
        return;
      end
      case (address)
        REG_CONTROL: control = value & 32'h1F;
        REG_DECODE_MISS_COUNT: begin
          decode_miss_count = 0;
          decode_miss_lo = 0;
          decode_miss_hi = 0;
        end
        REG_STRAY_CPL_COUNT: stray_count = 0;
        REG_BIRSP_ERROR_COUNT: birsp_error_count = 0;
        REG_EXTENT_INDEX: extent_index = int'(value[9:0]);
        REG_EXTENT_DATA: begin
          extent_entry[extent_index] = value & EXTENT_DATA_MASK;
          extent_known[extent_index] = 1;
          extent_index = (extent_index + 1) % 1024;
        end
        default: ;
      endcase
    endfunction

    // Predicted read value and the bits that can be compared
    function bit register_read(bit [11:0] address, output bit [31:0] value, output bit [31:0] mask);
      int window;
      mask = 32'hFFFF_FFFF;
      value = 0;
      if (address >= REG_WINDOW && address < REG_WINDOW + 12'h080) begin
        window = (address - REG_WINDOW) >> 4;
        case (address[3:0])
          4'h0: begin value = window_ctrl[window]; mask = WINDOW_CTRL_MASK; end
          4'h4: begin value = window_base[window]; mask = WINDOW_BASE_MASK; end
          4'h8: begin value = window_size[window]; mask = WINDOW_SIZE_MASK; end
          4'hC: begin value = window_dpa[window]; mask = WINDOW_DPA_MASK; end
          default: return 0;
        endcase
        return 1;
      end
      case (address)
        REG_ID: value = ID_VALUE;
        REG_STATUS: begin
          value = 1;
          value[12:8] = 5'(snoops_pending());
          value[21:16] = 6'(table_in_use());
          mask = 32'h003F_1F01;
        end
        REG_CONTROL: begin value = control; mask = 32'h1F; end
        REG_DECODE_MISS_COUNT: value = decode_miss_count;
        REG_DECODE_MISS_ADDR_LO: begin value = decode_miss_lo; mask = 32'hFFFF_FFC1; end
        REG_DECODE_MISS_ADDR_HI: begin value = decode_miss_hi; mask = 32'h000F_FFFF; end
        REG_STRAY_CPL_COUNT: value = stray_count;
        REG_BIRSP_ERROR_COUNT: value = birsp_error_count;
        REG_EXTENT_INDEX: begin value = extent_index; mask = 32'h3FF; end
        REG_EXTENT_DATA: begin
          if (!extent_known[extent_index]) return 0;
          value = extent_entry[extent_index];
          mask = EXTENT_DATA_MASK;
        end
        default: return 0;
      endcase
      return 1;
    endfunction

    // An EXTENT_DATA read also steps the index
    function void register_read_done(bit [11:0] address);
      if (address == REG_EXTENT_DATA) extent_index = (extent_index + 1) % 1024;
    endfunction

    // Back-invalidates whose BISnp has gone out and that wait for their BIRsp
    function int snoops_pending();
      int count;
      count = 0;
      foreach (back_invalidates[i]) count += back_invalidates[i].seen.cycle >= 0;
      return count;
    endfunction

    function int table_in_use();
      int count;
      count = writes_in_flight.size() + snoops_pending();
      foreach (lines[key]) count += lines[key].held.size();
      return count;
    endfunction

    // HPA to DPA and media address
    function decode_t decode(longint hpa, int ld);
      decode_t result;
      longint base;
      longint size;
      longint offset;
      longint granule;
      longint in_granule;
      int ways;
      int ig;
      int position;
      bit [31:0] entry;
      result.miss = 1;
      result.window = -1;
      result.dpa = 0;
      result.sub = 0;
      result.media = 0;
      for (int i = 0; i < 8; i++) begin
        if (!window_ctrl[i][0]) continue;
        ways = ways_of_code(int'(window_ctrl[i][7:4]));
        ig = int'(window_ctrl[i][10:8]);
        position = int'(window_ctrl[i][15:12]);
        if (ways == 0 || ig == 7 || position >= ways) continue;
        if (int'(window_ctrl[i][19:16]) != ld) continue;
        base = longint'(window_base[i][23:0]) << 28;
        size = longint'(window_size[i][23:0]) << 28;
        if (hpa < base || hpa >= base + size) continue;
        offset = hpa - base;
        granule = offset >> (8 + ig);
        in_granule = offset & ((longint'(1) << (8 + ig)) - 1);
        if (granule % ways != position) continue;
        result.window = i;
        result.dpa = (longint'(window_dpa[i][11:0]) << 28) + ((granule / ways) << (8 + ig)) + in_granule;
        break;
      end
      if (result.window < 0) return result;
      if (result.dpa >= (longint'(1) << 40)) return result;
      entry = extent_entry[int'(result.dpa >> 30) & 1023];
      if (!extent_known[int'(result.dpa >> 30) & 1023]) fail($sformatf("bench uses unprogrammed extent entry %0d", result.dpa >> 30));
      if (!entry[0]) return result;
      result.miss = 0;
      result.sub = int'(entry[2:1]);
      result.media = {entry[13:4], result.dpa[29:6]};
      return result;
    endfunction

    function hdm_line_state line_state(longint line);
      if (!lines.exists(line)) lines[line] = new();
      return lines[line];
    endfunction

    function void drop_idle_line(longint line);
      if (!lines.exists(line)) return;
      if (lines[line].writes.size() == 0 && lines[line].held.size() == 0 && lines[line].bi == null) lines.delete(line);
    endfunction

    function hdm_expect_ndr add_ndr(int opcode, int meta, int tag, int ld, string label);
      hdm_expect_ndr ndr;
      ndr = new();
      ndr.opcode = opcode;
      ndr.meta = meta;
      ndr.tag = tag;
      ndr.ld = ld;
      ndr.label = label;
      expected_ndrs.push_back(ndr);
      return ndr;
    endfunction

    function hdm_expect_req add_request(hdm_item item, int sub, bit write, bit poison, bit [33:0] media);
      hdm_expect_req request;
      request = new();
      request.sub = sub;
      request.write = write;
      request.poison = poison;
      request.media = media;
      request.tag = item.message.tag();
      request.ld = item.message.ld();
      request.rwd = item.message.rwd;
      request.line = item.line;
      request.seq = next_seq++;
      request.held = item.held;
      request.arrival = item.message.arrival;
      request.label = item.message.label;
      foreach (item.deps[i]) request.deps.push_back(item.deps[i]);
      expected_requests.push_back(request);
      by_tag[request.tag] = request;
      item.request = request;
      return request;
    endfunction

    // Read epoch for a read decided now
    function int read_epoch(int sub, bit loose);
      if (loose || now < uncertain_until[sub]) return -1;
      return epoch_now[sub];
    endfunction

    function void count_decided_read(hdm_expect_req request);
      reads_in_flight[request.sub].push_back(request);
      if (request.epoch >= 0) epoch_count[request.sub][request.epoch]++;
    endfunction

    // Snoop filter: allocate or update, and evict when the set is full
    function void filter_allocate(longint dpa, longint hpa, int ld);
      int bank;
      int set;
      int way;
      longint line;
      hdm_pending_bi bi;
      hdm_line_state victim_state;
      bank = int'(dpa >> 6) & 3;
      set = int'(dpa >> 8) & 255;
      line = dpa >> 6;
      for (int w = 0; w < 4; w++)
        if (filter_valid[bank][set][w] && filter_line[bank][set][w] == line) begin
          filter_ld[bank][set][w] = ld;
          return;
        end
      way = -1;
      for (int w = 3; w >= 0; w--)
        if (!filter_valid[bank][set][w]) way = w;
      if (way < 0) begin
        way = victim_pointer[bank];
        victim_pointer[bank] = (victim_pointer[bank] + 1) % 4;
        bi = new();
        bi.line = filter_line[bank][set][way];
        bi.hpa_line = filter_hpa[bank][set][way] >> 6;
        bi.ld = filter_ld[bank][set][way];
        bi.bank = bank;
        bi.set = set;
        victim_state = line_state(bi.line);
        if (victim_state.bi != null) fail($sformatf("model evicts line %h twice", bi.line));
        victim_state.bi = bi;
        foreach (victim_state.held[i])
          if (victim_state.held[i].kind == KIND_MEMWR || victim_state.held[i].kind == KIND_MEMWRPTL)
            bi.held_writes.push_back(null);
        back_invalidates.push_back(bi);
        pending_bi_count++;
      end
      filter_valid[bank][set][way] = 1;
      filter_line[bank][set][way] = line;
      filter_hpa[bank][set][way] = hpa & ~longint'(63);
      filter_ld[bank][set][way] = ld;
    endfunction

    function void filter_remove(longint dpa);
      int bank;
      int set;
      bank = int'(dpa >> 6) & 3;
      set = int'(dpa >> 8) & 255;
      for (int w = 0; w < 4; w++)
        if (filter_valid[bank][set][w] && filter_line[bank][set][w] == (dpa >> 6)) filter_valid[bank][set][w] = 0;
    endfunction

    function bit filter_holds(longint dpa);
      int bank;
      int set;
      bank = int'(dpa >> 6) & 3;
      set = int'(dpa >> 8) & 255;
      for (int w = 0; w < 4; w++)
        if (filter_valid[bank][set][w] && filter_line[bank][set][w] == (dpa >> 6)) return 1;
      return 0;
    endfunction

    // Line that the next allocation into a full set will evict
    function longint next_victim_hpa(longint dpa);
      int bank;
      int set;
      bank = int'(dpa >> 6) & 3;
      set = int'(dpa >> 8) & 255;
      for (int w = 0; w < 4; w++)
        if (!filter_valid[bank][set][w]) return -1;
      return filter_hpa[bank][set][victim_pointer[bank]];
    endfunction

    // Lines that a run of allocations will evict in turn (-1 where none), from the present filter
    function void predict_victims(longint hpas[$], ref longint victims[$]);
      bit valid[4][256][4];
      longint line_of[4][256][4];
      longint hpa_of[4][256][4];
      int pointer[4];
      int bank;
      int set;
      int way;
      longint dpa;
      decode_t target;
      valid = filter_valid;
      line_of = filter_line;
      hpa_of = filter_hpa;
      pointer = victim_pointer;
      victims.delete();
      foreach (hpas[i]) begin
        target = decode(hpas[i], 0);
        dpa = target.dpa;
        bank = int'(dpa >> 6) & 3;
        set = int'(dpa >> 8) & 255;
        way = -1;
        for (int w = 0; w < 4; w++)
          if (valid[bank][set][w] && line_of[bank][set][w] == (dpa >> 6)) way = w;
        if (way >= 0) begin
          victims.push_back(-1);
          continue;
        end
        for (int w = 3; w >= 0; w--)
          if (!valid[bank][set][w]) way = w;
        if (way >= 0) victims.push_back(-1);
        else begin
          way = pointer[bank];
          pointer[bank] = (pointer[bank] + 1) % 4;
          victims.push_back(hpa_of[bank][set][way]);
        end
        valid[bank][set][way] = 1;
        line_of[bank][set][way] = dpa >> 6;
        hpa_of[bank][set][way] = hpas[i] & ~longint'(63);
      end
    endfunction

    function int filter_count();
      int count;
      count = 0;
      for (int b = 0; b < 4; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 4; w++) count += filter_valid[b][s][w];
      return count;
    endfunction

    // A message as the block samples it
    function void on_message(hdm_message message);
      hdm_item item;
      hdm_line_state state;
      item = new();
      item.message = message;
      item.kind = message.kind();
      item.target = decode(message.hpa(), message.ld());
      item.line = item.target.dpa >> 6;
      if (item.target.miss) begin
        decide_miss(item);
        return;
      end
      if (item.kind == KIND_BICONFLICT) begin
        decide_biconflict(item);
        return;
      end
      state = line_state(item.line);
      if (must_hold(item, state)) begin
        item.held = 1;
        add_blockers(item, state);
        state.held.push_back(item);
        return;
      end
      decide(item);
      drop_idle_line(item.line);
    endfunction

    function bit is_write(message_kind_e kind);
      return kind == KIND_MEMWR || kind == KIND_MEMWRPTL;
    endfunction

    function bit must_hold(hdm_item item, hdm_line_state state);
      if (state.writes.size() > 0) return 1;
      if (is_write(item.kind)) begin
        foreach (state.held[i])
          if (is_write(state.held[i].kind)) return 1;
        return 0;
      end
      return state.bi != null || state.held.size() > 0;
    endfunction

    function void add_blockers(hdm_item item, hdm_line_state state);
      foreach (state.writes[i]) item.deps.push_back(state.writes[i].completed);
      if (!is_write(item.kind) && state.bi != null) item.deps.push_back(state.bi.answered);
    endfunction

    // Replay held requests on a line once its blockers clear
    function void replay_line(longint line);
      hdm_line_state state;
      hdm_item item;
      bit request_waiting;
      int index;
      if (!lines.exists(line)) return;
      state = lines[line];
      request_waiting = 0;
      index = 0;
      while (index < state.held.size()) begin
        item = state.held[index];
        if (state.writes.size() > 0) begin
          add_blockers(item, state);
          index++;
        end else if (is_write(item.kind)) begin
          state.held.delete(index);
          decide(item);
        end else if (state.bi != null || request_waiting) begin
          add_blockers(item, state);
          request_waiting = 1;
          index++;
        end else begin
          state.held.delete(index);
          decide(item);
        end
      end
      drop_idle_line(line);
    endfunction

    function void log_decode_miss(longint hpa);
      decode_misses_seen++;
      if (decode_miss_count != 32'hFFFF_FFFF) decode_miss_count++;
      if (!decode_miss_lo[0]) begin
        decode_miss_lo = {hpa[31:6], 5'b0, 1'b1};
        decode_miss_hi = {12'b0, hpa[51:32]};
      end
    endfunction

    function void decide_miss(hdm_item item);
      hdm_expect_req request;
      hdm_message message;
      message = item.message;
      log_decode_miss(message.hpa());
      item.line = -1 - message.order;
      case (item.kind)
        KIND_MEMRD: begin
          request = add_request(item, 0, 0, 1, 0);
          request.epoch = read_epoch(0, 0);
          count_decided_read(request);
        end
        KIND_MEMINV: void'(add_ndr(NDR_CMP, message.meta(), message.tag(), message.ld(), message.label));
        KIND_BICONFLICT: void'(add_ndr(NDR_BICONFLICT_ACK, message.meta(), message.tag(), message.ld(), message.label));
        default: void'(add_ndr(NDR_CMP, message.meta(), message.tag(), message.ld(), message.label));
      endcase
    endfunction

    function void decide_biconflict(hdm_item item);
      hdm_expect_ndr ack;
      hdm_line_state state;
      int sub;
      int old_epoch;
      sub = item.target.sub;
      ack = add_ndr(NDR_BICONFLICT_ACK, item.message.meta(), item.message.tag(), item.message.ld(), item.message.label);
      foreach (reads_in_flight[sub][i])
        if (!reads_in_flight[sub][i].loose) ack.deps.push_back(reads_in_flight[sub][i].completed);
      if (lines.exists(item.line)) begin
        state = lines[item.line];
        foreach (state.writes[i]) ack.deps.push_back(state.writes[i].cmp.seen);
      end
      old_epoch = epoch_now[sub];
      if (switches_waiting[sub] == 0 && epoch_count[sub][1 - old_epoch] == 0) epoch_now[sub] = 1 - old_epoch;
      else switches_waiting[sub]++;
    endfunction

    function void decide(hdm_item item);
      hdm_message message;
      hdm_expect_req request;
      hdm_line_state state;
      int meta;
      bit loose;
      message = item.message;
      meta = message.meta();
      case (item.kind)
        KIND_MEMRD: begin
          if (meta >= 2) filter_allocate(item.target.dpa, message.hpa(), message.ld());
          request = add_request(item, item.target.sub, 0, 0, item.target.media);
          loose = item.held || pending_bi_count + 2 >= bi_cap();
          request.loose = loose;
          request.epoch = read_epoch(item.target.sub, loose);
          count_decided_read(request);
        end
        KIND_MEMINV: begin
          if (meta >= 2) filter_allocate(item.target.dpa, message.hpa(), message.ld());
          else filter_remove(item.target.dpa);
          item.request = null;
          begin
            hdm_expect_ndr ndr;
            ndr = add_ndr(meta == 2 ? NDR_CMP_S : (meta == 3 ? NDR_CMP_E : NDR_CMP), meta, message.tag(), message.ld(), message.label);
            foreach (item.deps[i]) ndr.deps.push_back(item.deps[i]);
          end
        end
        default: begin
          if (meta < 2) filter_remove(item.target.dpa);
          request = add_request(item, item.target.sub, 1, message.header[72], item.target.media);
          request.epoch = 0;
          request.partial = item.kind == KIND_MEMWRPTL;
          request.data = message.data;
          request.mask = request.partial ? message.mask : '1;
          request.cmp = add_ndr(NDR_CMP, meta, message.tag(), message.ld(), message.label);
          request.cmp.armed = request.completed;
          request.cmp.deps.push_back(request.completed);
          state = line_state(item.line);
          state.writes.push_back(request);
          writes_in_flight.push_back(request);
          foreach (back_invalidates[i])
            if (back_invalidates[i].line == item.line) begin
              foreach (back_invalidates[i].held_writes[j])
                if (back_invalidates[i].held_writes[j] == null) begin
                  back_invalidates[i].held_writes[j] = request;
                  break;
                end
            end
        end
      endcase
    endfunction

    // Why a message is still held, for error reports
    function string held_reason(int tag);
      string text;
      text = "";
      foreach (lines[key])
        foreach (lines[key].held[i])
          if (lines[key].held[i].message.tag() == tag) begin
            text = $sformatf(": %s arrived at cycle %0d and is held", lines[key].held[i].message.label, lines[key].held[i].message.arrival);
            foreach (lines[key].writes[j])
              text = {text, $sformatf(", behind %s (sent at %0d, completion not yet taken)", lines[key].writes[j].label, lines[key].writes[j].issued.cycle)};
            if (lines[key].bi != null) text = {text, $sformatf(", behind the BISnp for HPA %h (BIRsp not yet received)", lines[key].bi.hpa_line << 6)};
            for (int k = 0; k < i; k++) text = {text, $sformatf(", after held %s", lines[key].held[k].message.label)};
          end
      return text;
    endfunction

    // Outputs of the block
    function hdm_expect_req on_mem_request(int sub, bit [71:0] word);
      hdm_expect_req match;
      int index;
      bit write;
      int tag;
      write = word[0];
      tag = int'(word[51:36]);
      if (word[71:64] != 0) fail($sformatf("mem%0d_req reserved bits %h", sub, word[71:64]));
      index = -1;
      foreach (expected_requests[i])
        if (expected_requests[i].sub == sub && expected_requests[i].write == write && expected_requests[i].tag == tag) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("unexpected mem%0d_req %h (write %0d tag %h)%s", sub, word, write, tag, held_reason(tag)));
        return null;
      end
      match = expected_requests[index];
      if (word[1] != match.poison) fail($sformatf("%s: mem%0d_req poison %0d, expected %0d", match.label, sub, word[1], match.poison));
      if (word[35:2] != match.media) fail($sformatf("%s: mem%0d_req media_addr %h, expected %h", match.label, sub, word[35:2], match.media));
      if (int'(word[55:52]) != match.ld) fail($sformatf("%s: mem%0d_req ld %0d, expected %0d", match.label, sub, word[55:52], match.ld));
      foreach (match.deps[i])
        if (!match.deps[i].fired_before(now)) fail($sformatf("%s: mem%0d_req sent before its %s (cycle %0d)", match.label, sub, match.deps[i].name, match.deps[i].cycle));
      foreach (expected_requests[i]) begin
        if (i >= index) break;
        if (expected_requests[i].sub != sub) continue;
        if (expected_requests[i].line == match.line && expected_requests[i].held == match.held)
          fail($sformatf("%s: mem%0d_req overtakes %s on the same line", match.label, sub, expected_requests[i].label));
        else if (!expected_requests[i].held && !match.held && expected_requests[i].rwd == match.rwd && expected_requests[i].seq < match.seq)
          fail($sformatf("%s: mem%0d_req overtakes %s from the same channel", match.label, sub, expected_requests[i].label));
      end
      expected_requests.delete(index);
      match.issued.fire(now);
      if (write) begin
        if (word[63] != 0) fail($sformatf("%s: write request with epoch 1", match.label));
        match.wtag = int'(word[61:56]);
        match.gen = int'(word[62]);
        foreach (writes_in_flight[i])
          if (writes_in_flight[i] != match && writes_in_flight[i].sub == sub && writes_in_flight[i].wtag == match.wtag && writes_in_flight[i].issued.cycle >= 0)
            fail($sformatf("%s: wtag %0d reused while %s is in flight", match.label, match.wtag, writes_in_flight[i].label));
        if (match.wd_wtag >= 0 && match.wd_wtag != match.wtag)
          fail($sformatf("%s: mem_wd_id wtag %0d, request wtag %0d", match.label, match.wd_wtag, match.wtag));
      end else begin
        if (word[61:56] != 0 || word[62] != 0) fail($sformatf("%s: read request with wtag %0d gen %0d", match.label, word[61:56], word[62]));
        match.observed_epoch = int'(word[63]);
        if (match.epoch >= 0 && match.epoch != match.observed_epoch)
          fail($sformatf("%s: read epoch %0d on mem%0d, expected %0d", match.label, match.observed_epoch, sub, match.epoch));
        if (match.epoch < 0) epoch_count[sub][match.observed_epoch]++;
        issued_reads[sub][match.observed_epoch]++;
      end
      return match;
    endfunction

    function hdm_expect_req on_write_data(bit [7:0] id, bit [575:0] word);
      int sub;
      int wtag;
      int index;
      hdm_expect_req write;
      bit [511:0] enable;
      sub = int'(id[1:0]);
      wtag = int'(id[7:2]);
      index = -1;
      foreach (writes_in_flight[i]) begin
        write = writes_in_flight[i];
        if (write.sub != sub || write.data_sent.cycle >= 0) continue;
        if (write.issued.cycle >= 0 && write.wtag != wtag) continue;
        for (int b = 0; b < 64; b++) enable[b * 8 +: 8] = {8{write.mask[b]}};
        if (word[575:512] == write.mask && (word[511:0] & enable) == (write.data & enable)) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("unexpected mem_wd id %h mask %h data %h", id, word[575:512], word[63:0]));
        return null;
      end
      write = writes_in_flight[index];
      foreach (writes_in_flight[i]) begin
        if (i >= index) break;
        if (writes_in_flight[i].data_sent.cycle < 0 && !writes_in_flight[i].held && !write.held)
          fail($sformatf("%s: write data overtakes %s", write.label, writes_in_flight[i].label));
      end
      write.data_sent.fire(now);
      write.wd_wtag = wtag;
      return write;
    endfunction

    // Completion taken by the block; request is the controller's own record, null for an injected one
    function void on_completion(int sub, bit [23:0] word, hdm_expect_req request);
      hdm_expect_req write;
      int index;
      int epoch;
      if (word[0]) begin
        index = -1;
        foreach (writes_in_flight[i]) begin
          write = writes_in_flight[i];
          if (write.sub == sub && write.issued.cycle >= 0 && write.wtag == int'(word[6:1]) && write.gen == int'(word[7])) begin
            index = i;
            break;
          end
        end
        if (index < 0) begin
          count_stray();
          return;
        end
        write = writes_in_flight[index];
        if (write.data_sent.cycle < 0) fail($sformatf("%s: write completed before its data", write.label));
        writes_in_flight.delete(index);
        write.completed.fire(now);
        begin
          hdm_line_state state;
          state = line_state(write.line);
          foreach (state.writes[i])
            if (state.writes[i] == write) begin
              state.writes.delete(i);
              break;
            end
        end
        replay_line(write.line);
        return;
      end
      epoch = int'(word[8]);
      if (issued_reads[sub][epoch] == 0) begin
        count_stray();
        return;
      end
      issued_reads[sub][epoch]--;
      if (epoch_count[sub][epoch] > 0) epoch_count[sub][epoch]--;
      if (request != null) begin
        request.completed.fire(now);
        foreach (reads_in_flight[sub][i])
          if (reads_in_flight[sub][i] == request) begin
            reads_in_flight[sub].delete(i);
            break;
          end
      end
      while (switches_waiting[sub] > 0 && epoch_count[sub][1 - epoch_now[sub]] == 0) begin
        epoch_now[sub] = 1 - epoch_now[sub];
        switches_waiting[sub]--;
        uncertain_until[sub] = now + 8;
      end
    endfunction

    function void count_stray();
      if (stray_count != 32'hFFFF_FFFF) stray_count++;
    endfunction

    // Whether a completion that the bench injects would be taken as a real one
    function bit completion_matches(int sub, bit [23:0] word);
      if (!word[0]) return issued_reads[sub][word[8]] > 0;
      foreach (writes_in_flight[i])
        if (writes_in_flight[i].sub == sub && writes_in_flight[i].issued.cycle >= 0 &&
            writes_in_flight[i].wtag == int'(word[6:1]) && writes_in_flight[i].gen == int'(word[7])) return 1;
      return 0;
    endfunction

    function void on_ndr(bit [47:0] word);
      int index;
      hdm_expect_ndr ndr;
      if (word[47:26] != 0) fail($sformatf("s2m_ndr reserved bits %h", word[47:26]));
      index = -1;
      foreach (expected_ndrs[i])
        if (expected_ndrs[i].tag == int'(word[21:6]) && expected_ndrs[i].opcode == int'(word[3:0])) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("unexpected s2m_ndr %h (opcode %0d tag %h)", word, word[3:0], word[21:6]));
        return;
      end
      ndr = expected_ndrs[index];
      if (int'(word[5:4]) != ndr.meta) fail($sformatf("%s: NDR meta %0d, expected %0d", ndr.label, word[5:4], ndr.meta));
      if (int'(word[25:22]) != ndr.ld) fail($sformatf("%s: NDR ld %0d, expected %0d", ndr.label, word[25:22], ndr.ld));
      if (ndr.armed != null)
        if (!ndr.armed.fired_before(now)) fail($sformatf("%s: Cmp sent before the media completion", ndr.label));
      foreach (ndr.deps[i])
        if (!ndr.deps[i].fired_before(now)) fail($sformatf("%s: NDR opcode %0d sent before its %s", ndr.label, ndr.opcode, ndr.deps[i].name));
      if (ndr.armed != null)
        foreach (expected_ndrs[i])
          if (i != index && expected_ndrs[i].armed != null)
            if (expected_ndrs[i].armed.cycle >= 0 && expected_ndrs[i].armed.cycle < ndr.armed.cycle)
              fail($sformatf("%s: Cmp overtakes %s, whose completion was taken at cycle %0d, before this one's at %0d",
                ndr.label, expected_ndrs[i].label, expected_ndrs[i].armed.cycle, ndr.armed.cycle));
      expected_ndrs.delete(index);
      ndr.seen.fire(now);
    endfunction

    function hdm_pending_bi on_bisnp(bit [95:0] word);
      int index;
      int outstanding;
      hdm_pending_bi bi;
      longint hpa_line;
      if (word[95:66] != 0) fail($sformatf("s2m_bisnp reserved bits %h", word[95:66]));
      if (word[3:0] != 0) fail($sformatf("s2m_bisnp opcode %0d", word[3:0]));
      hpa_line = longint'(word[65:20]);
      index = -1;
      foreach (back_invalidates[i])
        if (back_invalidates[i].seen.cycle < 0 && back_invalidates[i].hpa_line == hpa_line) begin
          index = i;
          break;
        end
      if (index < 0) begin
        fail($sformatf("unexpected BISnp for HPA %h ld %0d", hpa_line << 6, word[19:16]));
        return null;
      end
      bi = back_invalidates[index];
      if (int'(word[19:16]) != bi.ld) fail($sformatf("BISnp for HPA %h: ld %0d, expected %0d", hpa_line << 6, word[19:16], bi.ld));
      bi.bi_tag = int'(word[15:4]);
      if (bi.bi_tag >= MT_DEPTH) fail($sformatf("BISnp bi_tag %0d is not below MT_DEPTH", bi.bi_tag));
      outstanding = 1;
      foreach (back_invalidates[i])
        if (back_invalidates[i] != bi && back_invalidates[i].seen.cycle >= 0) begin
          outstanding++;
          if (back_invalidates[i].bi_tag == bi.bi_tag) fail($sformatf("BISnp bi_tag %0d is already pending", bi.bi_tag));
        end
      if (outstanding > bi_cap()) fail($sformatf("%0d back-invalidates pending, BI_CAP is %0d", outstanding, bi_cap()));
      if (strict_bisnp_order)
        foreach (bi.held_writes[i])
          if (bi.held_writes[i] == null) fail($sformatf("BISnp for HPA %h sent before a held write to that line was decided", hpa_line << 6));
          else if (!bi.held_writes[i].issued.fired_before(now)) fail($sformatf("BISnp for HPA %h sent before a held write to that line", hpa_line << 6));
      bi.seen.fire(now);
      return bi;
    endfunction

    function void on_birsp(bit [31:0] word);
      int index;
      hdm_pending_bi bi;
      hdm_line_state state;
      index = -1;
      foreach (back_invalidates[i])
        if (back_invalidates[i].seen.cycle >= 0 && back_invalidates[i].bi_tag == int'(word[15:4])) begin
          index = i;
          break;
        end
      if (index < 0 || back_invalidates[index].ld != int'(word[19:16])) begin
        if (birsp_error_count != 32'hFFFF_FFFF) birsp_error_count++;
        return;
      end
      if (word[3:0] != 0 && birsp_error_count != 32'hFFFF_FFFF) birsp_error_count++;
      bi = back_invalidates[index];
      back_invalidates.delete(index);
      pending_bi_count--;
      bi.answered.fire(now);
      state = line_state(bi.line);
      state.bi = null;
      replay_line(bi.line);
    endfunction

    // Nothing expected is still missing
    function int outstanding();
      int count;
      count = expected_requests.size() + expected_ndrs.size() + writes_in_flight.size();
      foreach (lines[key]) count += lines[key].held.size();
      foreach (back_invalidates[i])
        if (back_invalidates[i].seen.cycle < 0) count++;
      for (int n = 0; n < 4; n++) count += issued_reads[n][0] + issued_reads[n][1];
      return count;
    endfunction

    function void report_outstanding();
      foreach (expected_requests[i]) fail($sformatf("%s: mem%0d_req never sent (write %0d tag %h)", expected_requests[i].label, expected_requests[i].sub, expected_requests[i].write, expected_requests[i].tag));
      foreach (expected_ndrs[i]) fail($sformatf("%s: NDR opcode %0d tag %h never sent", expected_ndrs[i].label, expected_ndrs[i].opcode, expected_ndrs[i].tag));
      foreach (writes_in_flight[i])
        if (writes_in_flight[i].issued.cycle >= 0) fail($sformatf("%s: write on mem%0d never completed (data sent %0d)", writes_in_flight[i].label, writes_in_flight[i].sub, writes_in_flight[i].data_sent.cycle >= 0));
      foreach (back_invalidates[i])
        if (back_invalidates[i].seen.cycle < 0) fail($sformatf("BISnp for HPA %h never sent", back_invalidates[i].hpa_line << 6));
      foreach (lines[key])
        if (lines[key].held.size() > 0) fail($sformatf("%0d requests still held on line %h", lines[key].held.size(), key));
    endfunction
  endclass

endpackage
