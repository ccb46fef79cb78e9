// Reference model of Hilo-RMAP at its ports, used by the testbench scoreboard.

package hilo_ref_model;

  import hilo_pkg::*;

  // leaf of a combined entry, as the fill word carries it
  typedef struct packed {
    logic [1:0]  size;
    logic [15:0] vmid;
    logic [35:0] ipa;
  } leaf_key_t;

  // opcodes that the block ignores still need a code in tests
  localparam logic [7:0] OP_PREFETCH_CONFIG = 8'h01;

  function automatic logic [53:0] leaf_id(leaf_key_t key);
    leaf_id = {key.size, key.vmid, leaf_page(key.size, key.ipa)};
  endfunction

  function automatic logic [31:0] key_hash(leaf_key_t key);
    key_hash = leaf_hash(key.size, key.vmid, key.ipa);
  endfunction

  // Two keys alias when they share slice, bucket, tag, size and VMID, which is the whole hash.
  function automatic logic [49:0] alias_id(leaf_key_t key);
    alias_id = {key.size, key.vmid, key_hash(key)};
  endfunction

  function automatic int key_slice(leaf_key_t key);
    key_slice = int'(hash_slice(key_hash(key)));
  endfunction

  function automatic int key_bucket(leaf_key_t key);
    key_bucket = int'(hash_bucket(key_hash(key)));
  endfunction

  function automatic int page_shift(logic [1:0] size);
    case (size)
      SIZE_2M: page_shift = 9;
      SIZE_1G: page_shift = 18;
      default: page_shift = 0;
    endcase
  endfunction

  // Key of a leaf whose hash selects the given slice and bucket. The hash is an XOR of
  // the leaf page and constants, so the low 13 bits of the page steer slice and bucket
  // one for one, and the random upper bits choose the tag.
  function automatic leaf_key_t steer_key(logic [1:0] size, logic [15:0] vmid, int slice, int bucket, logic [63:0] random_bits);
    leaf_key_t key;
    logic [35:0] page;
    logic [31:0] hash;
    logic [12:0] want;
    int shift;

    shift = page_shift(size);
    page = random_bits[35:0] >> shift;
    want = {bucket[BUCKET_W-1:0], slice[2:0]};
    hash = leaf_hash(size, vmid, page << shift);
    page[12:0] = page[12:0] ^ hash[12:0] ^ want;

    key.size = size;
    key.vmid = vmid;
    key.ipa = (page << shift) | (random_bits[63:28] & ((36'd1 << shift) - 36'd1));
    steer_key = key;
  endfunction

  // A different 4 KB leaf with the same hash: page bits 32 and 0 cancel in the fold.
  // Larger leaves have pages of 27 bits or fewer, so their hash has no aliases.
  function automatic leaf_key_t alias_key(leaf_key_t key);
    leaf_key_t other;
    other = key;
    other.ipa = key.ipa ^ 36'h1_0000_0001;
    alias_key = other;
  endfunction

  // fill word
  function automatic logic [71:0] fill_word(bit evict, int index, leaf_key_t key);
    logic [71:0] word;
    word = '0;
    word[FILL_IPA_LSB +: 36] = key.ipa;
    word[FILL_ENTRY_LSB +: 16] = index[15:0];
    word[FILL_VMID_LSB +: 16] = key.vmid;
    word[FILL_SIZE_LSB +: 2] = key.size;
    word[FILL_OP_BIT] = evict;
    fill_word = word;
  endfunction

  // command words
  function automatic logic [127:0] tlbi_ipa(logic [15:0] vmid, logic [35:0] page, logic [1:0] granule, int num, int scale);
    logic [127:0] word;
    word = '0;
    word[7:0] = OP_TLBI_S2_IPA;
    word[16:12] = num[4:0];
    word[24:20] = scale[4:0];
    word[47:32] = vmid;
    word[75:74] = granule;
    word[111:76] = page;
    tlbi_ipa = word;
  endfunction

  function automatic logic [127:0] tlbi_vmall(logic [15:0] vmid);
    logic [127:0] word;
    word = '0;
    word[7:0] = OP_TLBI_S12_VMALL;
    word[47:32] = vmid;
    tlbi_vmall = word;
  endfunction

  function automatic logic [127:0] cmd_sync();
    logic [127:0] word;
    word = '0;
    word[7:0] = OP_CMD_SYNC;
    cmd_sync = word;
  endfunction

  function automatic string describe(logic [127:0] word);
    describe = $sformatf("op %h vmid %0d tg %0d num %0d scale %0d page %h", word[7:0], word[47:32],
                         word[75:74], word[16:12], word[24:20], word[111:76]);
  endfunction

  // One incarnation of a TLB entry index, from its fill to its evict.
  class tracked_entry;
    int index;
    leaf_key_t key;
    longint filled;
    longint evicted;

    function new(int index, leaf_key_t key, longint filled);
      this.index = index;
      this.key = key;
      this.filled = filled;
      this.evicted = -1;
    endfunction
  endclass

  class command_record;
    int serial = 0;
    longint accepted;
    logic [127:0] word;
    bit is_sync = 0;
    bit vmid_wide = 0;
    bit has_vmid = 0;
    bit need_vmid_beat = 0;
    logic [15:0] vmid;
    leaf_key_t probes[$];
    bit aliases[logic [49:0]];
    bit leaves[logic [53:0]];
    tracked_entry must[$];

    function new(int serial, longint accepted, logic [127:0] word);
      logic [7:0] opcode;
      logic [1:0] granule;
      logic [35:0] base;
      longint pages;

      this.serial = serial;
      this.accepted = accepted;
      this.word = word;
      opcode = word[7:0];
      vmid = word[47:32];
      granule = word[75:74];
      base = word[111:76];

      case (opcode)
        OP_CMD_SYNC: is_sync = 1;
        OP_TLBI_S12_VMALL: begin
          has_vmid = 1;
          vmid_wide = 1;
        end
        OP_TLBI_S2_IPA: begin
          has_vmid = 1;
          pages = longint'(word[16:12] + 1) << word[24:20];
          if (granule == 2'd0) begin
            add_probes(base);
          end else if (granule == 2'd1 && pages <= 16) begin
            for (longint offset = 0; offset < pages; offset++)
              add_probes(base + 36'(offset));
          end else begin
            vmid_wide = 1;
          end
        end
        default: ;
      endcase
    endfunction

    // the leaf of each size that contains this page, once each
    function void add_probes(logic [35:0] page);
      leaf_key_t key;
      for (int size = 0; size < 3; size++) begin
        key.size = size[1:0];
        key.vmid = vmid;
        key.ipa = leaf_page(size[1:0], page) << page_shift(size[1:0]);
        if (!leaves.exists(leaf_id(key))) begin
          leaves[leaf_id(key)] = 1;
          aliases[alias_id(key)] = 1;
          probes.push_back(key);
        end
      end
    endfunction

    function bit covers(leaf_key_t key);
      if (!has_vmid || key.vmid != vmid || key.size > SIZE_1G)
        covers = 0;
      else if (vmid_wide)
        covers = 1;
      else
        covers = leaves.exists(leaf_id(key));
    endfunction

    function bit may_name(leaf_key_t key);
      if (!has_vmid || key.vmid != vmid || key.size > SIZE_1G)
        may_name = 0;
      else if (vmid_wide)
        may_name = 1;
      else
        may_name = aliases.exists(alias_id(key));
    endfunction
  endclass

  // Scoreboard state: every entry the TLB told the block about, and the commands whose
  // beats may still come.
  class reference_model;
    tracked_entry history[int][$];
    tracked_entry live[int];
    tracked_entry live_by_leaf[logic [53:0]][$];
    command_record pending[$];
    longint entry_named[int];
    longint vmid_named[int];

    int serial = 0;
    int errors = 0;
    int error_limit = 20;
    bit exact = 0;
    bit fallback = 0;

    int syncs_done = 0;
    int entry_names = 0;
    int vmid_beats = 0;
    int commands = 0;
    int must_checked = 0;
    int must_evicted = 0;

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR %s", text);
    endfunction

    // fill and evict acceptance
    function void fill(longint cycle, int index, leaf_key_t key);
      tracked_entry entry;
      if (live.exists(index)) begin
        error($sformatf("bench: entry %0d filled twice", index));
        return;
      end
      entry = new(index, key, cycle);
      history[index].push_back(entry);
      live[index] = entry;
      live_by_leaf[leaf_id(key)].push_back(entry);
    endfunction

    function void evict(longint cycle, int index);
      tracked_entry entry;
      logic [53:0] id;
      if (!live.exists(index)) begin
        error($sformatf("bench: entry %0d evicted while not filled", index));
        return;
      end
      entry = live[index];
      entry.evicted = cycle;
      live.delete(index);
      id = leaf_id(entry.key);
      foreach (live_by_leaf[id][position]) begin
        if (live_by_leaf[id][position] == entry) begin
          live_by_leaf[id].delete(position);
          break;
        end
      end
      if (live_by_leaf[id].size() == 0)
        live_by_leaf.delete(id);
    endfunction

    // Entries live when the command is accepted must be named before the next sync
    // completes, unless their evict is accepted before that completion. Fills of the
    // same cycle count as earlier, so the caller passes the fill stream of a cycle
    // before its command.
    function command_record command(longint cycle, logic [127:0] word);
      command_record record;
      serial++;
      commands++;
      record = new(serial, cycle, word);
      if (record.has_vmid && record.vmid_wide) begin
        foreach (live[index])
          if (record.covers(live[index].key))
            record.must.push_back(live[index]);
      end else if (record.has_vmid) begin
        foreach (record.probes[position]) begin
          logic [53:0] id;
          id = leaf_id(record.probes[position]);
          if (live_by_leaf.exists(id))
            foreach (live_by_leaf[id][k])
              record.must.push_back(live_by_leaf[id][k]);
        end
      end
      record.need_vmid_beat = fallback && record.has_vmid && !record.is_sync;
      pending.push_back(record);
      command = record;
    endfunction

    // commands whose beats may appear now: those ahead of the oldest open sync
    function bit window_may_name(leaf_key_t key);
      foreach (pending[position]) begin
        if (pending[position].is_sync)
          return 0;
        if (pending[position].may_name(key))
          return 1;
      end
      return 0;
    endfunction

    function bit window_has_vmid(logic [15:0] vmid, output bit wide);
      wide = 0;
      window_has_vmid = 0;
      foreach (pending[position]) begin
        if (pending[position].is_sync)
          break;
        if (pending[position].has_vmid && pending[position].vmid == vmid) begin
          window_has_vmid = 1;
          if (pending[position].vmid_wide)
            wide = 1;
        end
      end
    endfunction

    function void entry_beat(longint cycle, int index);
      bit allowed;
      entry_names++;
      entry_named[index] = cycle;
      allowed = 0;
      if (history.exists(index))
        foreach (history[index][position])
          if (history[index][position].filled < cycle && window_may_name(history[index][position].key))
            allowed = 1;
      if (!allowed)
        error($sformatf("cycle %0d: entry %0d named but no open command covers it", cycle, index));
    endfunction

    function void vmid_beat(longint cycle, logic [15:0] vmid);
      bit wide;
      vmid_beats++;
      vmid_named[int'(vmid)] = cycle;
      if (!window_has_vmid(vmid, wide))
        error($sformatf("cycle %0d: VMID-wide beat for %0d but no open command has that VMID", cycle, vmid));
      else if (exact && !wide)
        error($sformatf("cycle %0d: VMID-wide beat for %0d while tracking should be exact", cycle, vmid));
    endfunction

    // An evict taken in the cycle of the completion is too late to excuse the entry.
    function bit evicted_before(tracked_entry entry, longint cycle);
      evicted_before = entry.evicted >= 0 && entry.evicted < cycle;
    endfunction

    function bit was_named(tracked_entry entry, longint after);
      if (entry_named.exists(entry.index) && entry_named[entry.index] > after)
        return 1;
      if (vmid_named.exists(int'(entry.key.vmid)) && vmid_named[int'(entry.key.vmid)] > after)
        return 1;
      return 0;
    endfunction

    function void sync_beat(longint cycle);
      command_record record;
      bit found;
      found = 0;
      foreach (pending[position])
        if (pending[position].is_sync)
          found = 1;
      if (!found) begin
        error($sformatf("cycle %0d: sync completion with no CMD_SYNC open", cycle));
        return;
      end

      // retire every command up to the oldest sync
      do begin
        record = pending.pop_front();
        foreach (record.must[position]) begin
          must_checked++;
          if (was_named(record.must[position], record.accepted))
            continue;
          if (evicted_before(record.must[position], cycle))
            must_evicted++;
          else
            error($sformatf("cycle %0d: entry %0d (vmid %0d size %0d ipa %h) filled at %0d evicted at %0d not named before sync, command %0d %s accepted at %0d",
                            cycle, record.must[position].index, record.must[position].key.vmid,
                            record.must[position].key.size, record.must[position].key.ipa,
                            record.must[position].filled, record.must[position].evicted, record.serial, describe(record.word), record.accepted));
        end
        if (record.need_vmid_beat)
          if (!(vmid_named.exists(int'(record.vmid)) && vmid_named[int'(record.vmid)] > record.accepted))
            error($sformatf("cycle %0d: command %0d for vmid %0d gave no VMID-wide beat while tracking was off",
                            cycle, record.serial, record.vmid));
      end while (!record.is_sync);
      syncs_done++;
    endfunction

    // A core reset loses every command inside the block.
    function void core_reset();
      pending.delete();
    endfunction

    function int open_syncs();
      open_syncs = 0;
      foreach (pending[position])
        if (pending[position].is_sync)
          open_syncs++;
    endfunction
  endclass

endpackage
