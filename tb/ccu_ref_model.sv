// Leuser-CCU reference model

package ccu_ref_model_pkg;

  // geometry
  localparam int SLICES = 6;

  // sync operations
  localparam bit [3:0] OP_LOAD = 4'd0;
  localparam bit [3:0] OP_STORE = 4'd1;
  localparam bit [3:0] OP_ADD = 4'd2;
  localparam bit [3:0] OP_AND = 4'd3;
  localparam bit [3:0] OP_OR = 4'd4;
  localparam bit [3:0] OP_XOR = 4'd5;
  localparam bit [3:0] OP_SWAP = 4'd6;
  localparam bit [3:0] OP_CAS = 4'd7;
  localparam bit [3:0] OP_SMIN = 4'd8;
  localparam bit [3:0] OP_SMAX = 4'd9;
  localparam bit [3:0] OP_UMIN = 4'd10;
  localparam bit [3:0] OP_UMAX = 4'd11;
  localparam bit [3:0] OP_WAIT = 4'd12;
  localparam bit [3:0] OP_FREE = 4'd13;

  // sync response status
  localparam bit [1:0] ST_OK = 2'd0;
  localparam bit [1:0] ST_REGISTERED = 2'd1;
  localparam bit [1:0] ST_NO_ROOM = 2'd2;
  localparam bit [1:0] ST_BAD_OP = 2'd3;

  // register map
  localparam bit [3:0] TARGET_TOP = 4'd8;
  localparam bit [5:0] REG_CCU_ID = 6'd0;
  localparam bit [5:0] REG_ARRAY_STATUS = 6'd1;
  localparam bit [5:0] REG_SCRATCH = 6'd2;
  localparam bit [5:0] REG_SLICE_ID = 6'd0;
  localparam bit [5:0] REG_MBIST_CTRL = 6'd1;
  localparam bit [5:0] REG_MBIST_STATUS = 6'd2;
  localparam bit [31:0] CCU_ID_VALUE = 32'h0CC0_0006;
  localparam bit [15:0] SLICE_ID_CODE = 16'h0CC5;

  // address map of the bench
  localparam bit [39:0] PRIVATE_BASE = 40'h01_0000_0000;
  localparam bit [39:0] SHARED_BASE = 40'h02_0000_0000;
  localparam bit [39:0] REGION_SPAN = 40'h00_0100_0000;
  localparam bit [36:0] FLAG_WORD_BASE = 37'h00_0010_0000;

  // load check kinds
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_VERSION = 2;

  typedef bit [63:0] word_map_t [bit [36:0]];

  typedef struct packed {
    bit present;
    bit [63:0] value;
    bit [47:0] waiters;
  } sync_line_t;

  typedef struct {
    bit [3:0] op;
    bit [36:0] word;
    bit [63:0] data;
    bit [63:0] cmp;
    bit acq;
    bit rel;
    int source;
    int core;
    bit [63:0] result;
    bit [1:0] status;
    longint accept_cycle;
    longint response_cycle;
  } sync_record_t;

  typedef struct {
    int core;
    bit [36:0] word;
    longint response_cycle;
    bit woken;
  } wait_record_t;

  // address helpers
  function automatic bit [36:0] word_of(bit [39:0] addr);
    return addr[39:3];
  endfunction

  function automatic bit [33:0] line_of(bit [39:0] addr);
    return addr[39:6];
  endfunction

  function automatic int bank_of(bit [39:0] addr);
    return int'(addr[5:3]);
  endfunction

  function automatic int home_of(bit [36:0] word);
    return int'(word % 37'd6);
  endfunction

  function automatic bit [39:0] private_addr(int cluster, int line, int word);
    return PRIVATE_BASE + REGION_SPAN * cluster + 40'(line) * 64 + 40'(word) * 8;
  endfunction

  function automatic bit [39:0] shared_addr(int owner, int line, int word);
    return SHARED_BASE + REGION_SPAN * owner + 40'(line) * 64 + 40'(word) * 8;
  endfunction

  function automatic bit [36:0] flag_word(int owner);
    return FLAG_WORD_BASE + 37'(owner);
  endfunction

  // Return the owning cluster of a private word, or -1.
  function automatic int private_owner(bit [36:0] word);
    bit [39:0] addr;
    addr = {word, 3'b000};
    if (addr < PRIVATE_BASE || addr >= PRIVATE_BASE + REGION_SPAN * SLICES) return -1;
    return int'((addr - PRIVATE_BASE) / REGION_SPAN);
  endfunction

  // Return the owning cluster of a shared word, or -1.
  function automatic int shared_owner(bit [36:0] word);
    bit [39:0] addr;
    addr = {word, 3'b000};
    if (addr < SHARED_BASE || addr >= SHARED_BASE + REGION_SPAN * SLICES) return -1;
    return int'((addr - SHARED_BASE) / REGION_SPAN);
  endfunction

  function automatic int flag_owner(bit [36:0] word);
    if (word < FLAG_WORD_BASE || word >= FLAG_WORD_BASE + SLICES) return -1;
    return int'(word - FLAG_WORD_BASE);
  endfunction

  // Memory contents before any write, different for every word.
  function automatic bit [63:0] memory_initial(bit [36:0] word);
    return {8'h5A, 3'b000, word[36:16], ~word[31:0]};
  endfunction

  // Shared words carry their word and a version number.
  function automatic bit [63:0] shared_value(bit [36:0] word, int version);
    if (version == 0) return memory_initial(word);
    return {8'hE7, word[23:0], 32'(version)};
  endfunction

  // Return the version number of a shared value, or -1.
  function automatic int shared_version(bit [36:0] word, bit [63:0] value);
    if (value == memory_initial(word)) return 0;
    if (value[63:56] == 8'hE7 && value[55:32] == word[23:0]) return int'(value[31:0]);
    return -1;
  endfunction

  function automatic bit [63:0] merge_bytes(bit [63:0] old, bit [63:0] data, bit [7:0] mask);
    bit [63:0] result;
    result = old;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) result[8*i +: 8] = data[8*i +: 8];
    end
    return result;
  endfunction

  // New value of a sync line after an operation
  function automatic bit [63:0] atomic_result(bit [3:0] op, bit [63:0] old, bit [63:0] data, bit [63:0] cmp);
    case (op)
      OP_STORE, OP_SWAP: return data;
      OP_ADD: return old + data;
      OP_AND: return old & data;
      OP_OR: return old | data;
      OP_XOR: return old ^ data;
      OP_CAS: return (old == cmp) ? data : old;
      OP_SMIN: return ($signed(data) < $signed(old)) ? data : old;
      OP_SMAX: return ($signed(data) > $signed(old)) ? data : old;
      OP_UMIN: return (data < old) ? data : old;
      OP_UMAX: return (data > old) ? data : old;
      default: return old;
    endcase
  endfunction

  function automatic string op_name(bit [3:0] op);
    case (op)
      OP_LOAD: return "load";
      OP_STORE: return "store";
      OP_ADD: return "add";
      OP_AND: return "and";
      OP_OR: return "or";
      OP_XOR: return "xor";
      OP_SWAP: return "swap";
      OP_CAS: return "cas";
      OP_SMIN: return "smin";
      OP_SMAX: return "smax";
      OP_UMIN: return "umin";
      OP_UMAX: return "umax";
      OP_WAIT: return "wait";
      OP_FREE: return "free";
      default: return "reserved";
    endcase
  endfunction

  class ccu_model;

    int errors;
    int error_prints;
    bit no_room_allowed;
    int no_room_count;

    // memory behind the NoC
    bit [63:0] memory [bit [36:0]];

    // stores of each cluster since the last array reset
    word_map_t view [SLICES];

    // shared words: version numbers written, newest last
    int owner_version [SLICES];
    int accepted_version [SLICES];
    int written [bit [36:0]][$];
    int floor_version [SLICES][SLICES];
    int release_count [SLICES];
    int release_point [SLICES][int];

    // home table state and responses not yet placed in order
    sync_line_t lines [bit [36:0]];
    sync_record_t pending [bit [36:0]][$];
    int sync_checked;
    int exact_loads;
    int version_loads;
    int acquired_loads;
    int releases_checked;
    int pulses_seen;
    int woken_total;

    // waits that were registered, and wake pulses seen
    wait_record_t waits [$];
    int wait_index [bit [42:0]][$];
    longint pulses [int][$];

    // registers
    bit [31:0] scratch;

    function new();
      errors = 0;
      error_prints = 0;
      no_room_allowed = 0;
      no_room_count = 0;
      sync_checked = 0;
      exact_loads = 0;
      version_loads = 0;
      acquired_loads = 0;
      releases_checked = 0;
      pulses_seen = 0;
      woken_total = 0;
      scratch = 0;
      for (int i = 0; i < SLICES; i++) begin
        owner_version[i] = 0;
        accepted_version[i] = 0;
        release_count[i] = 0;
        for (int j = 0; j < SLICES; j++) floor_version[i][j] = 0;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (error_prints < 40) begin
        $display("ERROR %0.1f ns: %s", $realtime, message);
        error_prints++;
      end
    endfunction

    // NoC memory

    function bit [63:0] memory_read(bit [36:0] word);
      if (memory.exists(word)) return memory[word];
      return memory_initial(word);
    endfunction

    function void memory_write(bit [36:0] word, bit [63:0] data, bit [7:0] mask);
      memory[word] = merge_bytes(memory_read(word), data, mask);
    endfunction

    // Record a store accepted from cluster k.
    function void cache_store(int k, bit [39:0] addr, bit [63:0] data, bit [7:0] mask);
      bit [36:0] word;
      bit [63:0] old;
      int owner;
      int version;
      word = word_of(addr);
      owner = shared_owner(word);
      if (owner >= 0 && owner != k) fail($sformatf("bench: cluster %0d stored to shared word %h of cluster %0d", k, word, owner));
      if (owner == k && mask != 0) begin
        version = shared_version(word, data);
        if (mask != 8'hFF || version <= 0) fail($sformatf("bench: shared store %h to %h not versioned", data, word));
        written[word].push_back(version);
        if (version > accepted_version[k]) accepted_version[k] = version;
      end
      if (mask == 0) return;
      old = view[k].exists(word) ? view[k][word] : memory_read(word);
      view[k][word] = merge_bytes(old, data, mask);
    endfunction

    // Return the next version of one of cluster k's shared words.
    function bit [63:0] next_shared_value(int k, bit [36:0] word);
      owner_version[k]++;
      return shared_value(word, owner_version[k]);
    endfunction

    // Choose the check for a load accepted from cluster k.
    function void cache_load(int k, bit [39:0] addr, output int kind, output bit [63:0] expected, output int minimum);
      bit [36:0] word;
      int owner;
      word = word_of(addr);
      kind = CHECK_NONE;
      expected = 0;
      minimum = 0;
      owner = shared_owner(word);
      if (private_owner(word) == k || owner == k) begin
        kind = CHECK_EXACT;
        expected = view[k].exists(word) ? view[k][word] : memory_read(word);
      end else if (owner >= 0) begin
        kind = CHECK_VERSION;
        minimum = released_version(word, floor_version[k][owner]);
      end else begin
        fail($sformatf("bench: cluster %0d loads word %h outside its ranges", k, word));
      end
    endfunction

    // Newest version number written to a word at or below a release point
    function int released_version(bit [36:0] word, int release_point);
      int best;
      best = 0;
      if (!written.exists(word)) return 0;
      foreach (written[word][i]) begin
        if (written[word][i] <= release_point && written[word][i] > best) best = written[word][i];
      end
      return best;
    endfunction

    function bit version_written(bit [36:0] word, int version);
      if (version == 0) return 1;
      if (!written.exists(word)) return 0;
      foreach (written[word][i]) if (written[word][i] == version) return 1;
      return 0;
    endfunction

    // Check a load response.
    function void cache_response(int k, int port, bit [39:0] addr, int kind, bit [63:0] expected, int minimum, bit [63:0] data);
      bit [36:0] word;
      int version;
      word = word_of(addr);
      if (kind == CHECK_EXACT) begin
        exact_loads++;
        if (data !== expected) fail($sformatf("cluster %0d port %0d load of %h returned %h, expected %h", k, port, addr, data, expected));
      end else if (kind == CHECK_VERSION) begin
        version_loads++;
        if (minimum > 0) acquired_loads++;
        version = shared_version(word, data);
        if (version < 0 || !version_written(word, version)) begin
          fail($sformatf("cluster %0d port %0d load of shared %h returned %h, never written there", k, port, addr, data));
        end else if (version < minimum) begin
          fail($sformatf("cluster %0d port %0d load of shared %h returned version %0d after acquiring version %0d", k, port, addr, version, minimum));
        end
      end
    endfunction

    // Once every write is acknowledged, memory holds each cluster's last store.
    function void memory_final();
      bit [36:0] word;
      for (int k = 0; k < SLICES; k++) begin
        foreach (view[k][word]) begin
          if (memory_read(word) !== view[k][word]) begin
            fail($sformatf("memory word %h holds %h, cluster %0d last stored %h", word, memory_read(word), k, view[k][word]));
          end
        end
      end
    endfunction

    // release and acquire
    function bit [63:0] next_release(int k);
      release_count[k]++;
      return 64'(release_count[k]);
    endfunction

    // A numbered release is bound to the stores accepted before it.
    function void release_accepted(int k, bit [63:0] value);
      release_point[k][int'(value)] = accepted_version[k];
    endfunction

    function void acquire_flag(int k, int owner, bit [63:0] value);
      int point;
      if (value == 0) return;
      if (!release_point[owner].exists(int'(value))) begin
        fail($sformatf("cluster %0d acquired flag value %0d, which cluster %0d never released", k, value, owner));
        return;
      end
      point = release_point[owner][int'(value)];
      if (point > floor_version[k][owner]) floor_version[k][owner] = point;
    endfunction

    // Every shared store of the owner up to the release point must be in memory.
    function void release_done(int owner, int release_point);
      bit [36:0] word;
      int needed;
      int have;
      releases_checked++;
      foreach (written[word]) begin
        if (shared_owner(word) != owner) continue;
        needed = released_version(word, release_point);
        have = shared_version(word, memory_read(word));
        if (have < needed) fail($sformatf("release of cluster %0d completed with word %h at version %0d in memory, expected %0d", owner, word, have, needed));
      end
    endfunction

    // Place a sync response in home order with the others.
    function void sync_response(sync_record_t record);
      pending[record.word].push_back(record);
      sync_order(record.word);
    endfunction

    // Responses from different sources arrive in any order, so the home order
    // is rebuilt from the values returned. Each operation must return the
    // value that the one before it left.
    function void sync_order(bit [36:0] word);
      sync_line_t line;
      bit [63:0] current;
      int pick;
      sync_record_t record;
      forever begin
        line = lines.exists(word) ? lines[word] : '0;
        current = line.present ? line.value : 64'd0;
        pick = -1;

        // Operations that leave the value alone go first, because their
        // place among others that saw the same value does not matter.
        foreach (pending[word][i]) begin
          record = pending[word][i];
          if (record.result != current) continue;
          if (record.status == ST_NO_ROOM && line.present) continue;
          if (!changes_line(record, line)) begin
            pick = i;
            break;
          end
        end
        if (pick < 0) begin
          foreach (pending[word][i]) begin
            record = pending[word][i];
            if (record.result != current) continue;
            if (record.status == ST_NO_ROOM && line.present) continue;
            pick = i;
            break;
          end
        end
        if (pick < 0) return;

        record = pending[word][pick];
        pending[word].delete(pick);
        execute(record, line);
        lines[word] = line;
        sync_checked++;
      end
    endfunction

    function bit changes_line(sync_record_t record, sync_line_t line);
      bit [63:0] current;
      current = line.present ? line.value : 64'd0;
      if (record.op >= 4'd14 || record.status == ST_NO_ROOM) return 0;
      if (record.op == OP_FREE) return line.present;
      return atomic_result(record.op, current, record.data, record.cmp) != current;
    endfunction

    // Apply one operation to the model line and check its status.
    function void execute(sync_record_t record, inout sync_line_t line);
      bit [63:0] current;
      bit [63:0] next;
      bit [1:0] status;
      string where;
      where = $sformatf("%s from cluster %0d core %0d on word %h", op_name(record.op), record.source, record.core, record.word);
      current = line.present ? line.value : 64'd0;

      // reserved codes
      if (record.op >= 4'd14) begin
        if (record.status != ST_BAD_OP) fail($sformatf("%s: status %0d, expected bad_op", where, record.status));
        return;
      end

      // full set
      if (record.status == ST_NO_ROOM) begin
        if (record.op == OP_FREE) fail($sformatf("%s: free answered no_room", where));
        if (!no_room_allowed) fail($sformatf("%s: unexpected no_room", where));
        no_room_count++;
        return;
      end

      // free
      if (record.op == OP_FREE) begin
        if (record.status != ST_OK) fail($sformatf("%s: status %0d, expected ok", where, record.status));
        if (line.present) wake(record.word, line);
        line = '0;
        return;
      end

      // allocate, then execute
      if (!line.present) begin
        line.present = 1;
        line.value = 0;
        line.waiters = 0;
      end
      status = ST_OK;
      if (record.op == OP_WAIT && record.data == current) status = ST_REGISTERED;
      if (record.status != status) fail($sformatf("%s: status %0d, expected %0d (value %h, operand %h)", where, record.status, status, current, record.data));
      if (record.op == OP_WAIT && status == ST_REGISTERED) begin
        register_wait(record, line);
        return;
      end
      next = atomic_result(record.op, current, record.data, record.cmp);
      if (next != current) begin
        wake(record.word, line);
        line.value = next;
      end
    endfunction

    function void register_wait(sync_record_t record, inout sync_line_t line);
      wait_record_t entry;
      int global_core;
      global_core = 8 * record.source + record.core;
      entry.core = global_core;
      entry.word = record.word;
      entry.response_cycle = record.response_cycle;
      entry.woken = 0;
      waits.push_back(entry);
      wait_index[{record.word, 6'(global_core)}].push_back(waits.size() - 1);
      line.waiters[global_core] = 1;
    endfunction

    function void wake(bit [36:0] word, inout sync_line_t line);
      bit [42:0] key;
      for (int g = 0; g < 48; g++) begin
        if (!line.waiters[g]) continue;
        key = {word, 6'(g)};
        if (wait_index.exists(key)) begin
          foreach (wait_index[key][i]) begin
            waits[wait_index[key][i]].woken = 1;
            woken_total++;
          end
          wait_index.delete(key);
        end
      end
      line.waiters = 0;
    endfunction

    function void wake_pulse(int global_core, longint cycle);
      pulses[global_core].push_back(cycle);
      pulses_seen++;
    endfunction

    // Check that every response found its place and every wake matches a wait.
    function void sync_final();
      bit [36:0] word;
      foreach (pending[word]) begin
        foreach (pending[word][i]) begin
          fail($sformatf("%s from cluster %0d core %0d on word %h returned %h status %0d, which no order of the line explains",
                         op_name(pending[word][i].op), pending[word][i].source, pending[word][i].core, word,
                         pending[word][i].result, pending[word][i].status));
        end
      end
      pending.delete();
      for (int g = 0; g < 48; g++) begin
        int woken_count;
        woken_count = 0;
        foreach (waits[i]) begin
          bit seen;
          if (waits[i].core != g || !waits[i].woken) continue;
          woken_count++;
          seen = 0;
          foreach (pulses[g][j]) if (pulses[g][j] > waits[i].response_cycle) seen = 1;
          if (!seen) fail($sformatf("core %0d of cluster %0d registered on word %h (response at cycle %0d) and was never woken after it",
                                    g % 8, g / 8, waits[i].word, waits[i].response_cycle));
        end
        foreach (pulses[g][j]) begin
          bit explained;
          explained = 0;
          foreach (waits[i]) begin
            if (waits[i].core == g && waits[i].woken && waits[i].response_cycle < pulses[g][j]) explained = 1;
          end
          if (!explained) fail($sformatf("wake of core %0d of cluster %0d at cycle %0d follows no registered wait response", g % 8, g / 8, pulses[g][j]));
        end
        if (pulses[g].size() > woken_count) fail($sformatf("core %0d of cluster %0d got %0d wakes for %0d woken waits", g % 8, g / 8, pulses[g].size(), woken_count));
      end
    endfunction

    // Forget woken waits and their pulses once both are checked. Waits still
    // registered stay, because a later change of their line wakes them.
    function void sync_settle();
      wait_record_t open_waits [$];
      sync_final();
      foreach (waits[i]) if (!waits[i].woken) open_waits.push_back(waits[i]);
      waits = open_waits;
      wait_index.delete();
      foreach (waits[i]) wait_index[{waits[i].word, 6'(waits[i].core)}].push_back(i);
      pulses.delete();
    endfunction

    // Model value of a sync word
    function bit [63:0] sync_value(bit [36:0] word);
      if (!lines.exists(word) || !lines[word].present) return 0;
      return lines[word].value;
    endfunction

    // After an array reset the homes are empty, buffered stores are lost and
    // memory holds the truth.
    function void array_reset();
      bit [36:0] word;
      int have;
      lines.delete();
      pending.delete();
      waits.delete();
      wait_index.delete();
      pulses.delete();
      for (int k = 0; k < SLICES; k++) view[k].delete();
      foreach (written[word]) begin
        have = shared_version(word, memory_read(word));
        for (int i = written[word].size() - 1; i >= 0; i--) begin
          if (written[word][i] > have) written[word].delete(i);
        end
      end
    endfunction

    // A memory test leaves every home line of its slice invalid.
    function void home_cleared(int slice);
      bit [36:0] word;
      foreach (lines[word]) begin
        if (home_of(word) == slice) lines[word] = '0;
      end
    endfunction

  endclass

endpackage
