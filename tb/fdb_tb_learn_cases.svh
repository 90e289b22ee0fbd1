// Learn cases: shared last bucket and claim against verify data

  // Hits seen by tag
  // A key that has hit must hit in every later lookup until the bench
  // removes it. The record is kept by tag, so it can start at any time.
  bit          hit_tracking = 1'b0;
  logic [63:0] tagged_key [256];
  longint      tagged_issued [256];
  longint      first_hit_issued [logic [63:0]];
  bit          miss_reported [logic [63:0]];
  int          misses_after_hit = 0;

  // One message for the first miss of each key, every one counted
  always @(posedge clk) begin
    if (monitors_on && hit_tracking && rsp_valid) begin
      logic [63:0] key;
      key = tagged_key[rsp_tag];
      if (rsp_hit && !first_hit_issued.exists(key)) begin
        first_hit_issued[key] = tagged_issued[rsp_tag];
      end else if (!rsp_hit && first_hit_issued.exists(key)) begin
        misses_after_hit++;
        if (!miss_reported.exists(key))
          fail($sformatf("key %h missed in its lookup of cycle %0d, after its lookup of cycle %0d had hit",
                         key, tagged_issued[rsp_tag], first_hit_issued[key]));
        miss_reported[key] = 1'b1;
      end
    end
    if (lkp_valid && lkp_ready) begin
      tagged_key[lkp_tag] = lkp_key;
      tagged_issued[lkp_tag] = cycle;
    end
  end

  function automatic bit has_hit(input logic [63:0] key);
    return first_hit_issued.exists(key);
  endfunction

  function automatic void forget_hits(input logic [63:0] key);
    if (first_hit_issued.exists(key))
      first_hit_issued.delete(key);
    if (miss_reported.exists(key))
      miss_reported.delete(key);
  endfunction

  // Crowded keys
  // Index bits 5:0 are a linear function of the key in every way, so the
  // keys base ^ span, where span holds every key whose bits 5:0 are zero in
  // all eight ways, share those bits with base and fall into 64 slots.
  logic [63:0] crowd_basis[$];

  function automatic void make_crowd_basis(input int fixed_bits);
    logic [63:0] rows[$];
    logic [63:0] swap;
    logic [63:0] vector;
    int          pivot_column[$];
    bit          is_pivot[64];
    int          rank;
    int          found;

    for (int way = 0; way < 8; way++)
      for (int b = 0; b < fixed_bits; b++)
        rows.push_back(h3_rows[9 * way + b]);
    foreach (is_pivot[column])
      is_pivot[column] = 1'b0;

    // Reduced row echelon form over GF(2)
    rank = 0;
    for (int column = 0; column < 64 && rank < rows.size(); column++) begin
      found = -1;
      for (int i = rank; i < rows.size() && found < 0; i++)
        if (rows[i][column])
          found = i;
      if (found < 0)
        continue;
      swap = rows[found];
      rows[found] = rows[rank];
      rows[rank] = swap;
      for (int i = 0; i < rows.size(); i++)
        if (i != rank && rows[i][column])
          rows[i] = rows[i] ^ rows[rank];
      pivot_column.push_back(column);
      is_pivot[column] = 1'b1;
      rank++;
    end

    // One basis vector for each free column
    crowd_basis.delete();
    for (int column = 0; column < 64; column++)
      if (!is_pivot[column]) begin
        vector = 64'd1 << column;
        for (int i = 0; i < rank; i++)
          if (rows[i][column])
            vector[pivot_column[i]] = 1'b1;
        crowd_basis.push_back(vector);
      end
  endfunction

  // A base whose crowd shares no slot with the crowds before it
  logic [63:0] crowd_bases[$];

  function automatic logic [63:0] new_crowd_base();
    logic [63:0] base;
    logic [8:0]  index;
    logic [8:0]  other;
    bit          shared;
    do begin
      base = random64();
      shared = 1'b0;
      foreach (crowd_bases[i])
        for (int way = 0; way < 8; way++) begin
          index = bucket_of(base, way);
          other = bucket_of(crowd_bases[i], way);
          if (index[5:0] == other[5:0])
            shared = 1'b1;
        end
    end while (shared);
    crowd_bases.push_back(base);
    return base;
  endfunction

  function automatic logic [63:0] crowd_key(input logic [63:0] base);
    logic [63:0] key;
    logic [63:0] pick;
    do begin
      key = base;
      pick = random64();
      foreach (crowd_basis[i])
        if (pick[i])
          key = key ^ crowd_basis[i];
    end while (table_model.exists(key));
    return key;
  endfunction

  // Run: learn_shared_bucket
  // Two new keys whose only empty bucket is the same slot are learned a few
  // cycles apart and then looked up in turn. One of them gets the slot and
  // the other fails as bucket full, which it may only do if no lookup of it
  // has hit.
  task automatic check_shared_bucket(input logic [63:0] first, input logic [63:0] second, input int way,
                                     input int spacing);
    logic [63:0] keys[$];
    logic [11:0] shared;
    longint      start;
    longint      queued;
    longint      inserts;
    longint      full;
    int          copies[2];
    int          way_found[2];
    int          present;
    int          holder;
    string       holds;
    logic [1:0]  response;
    table_entry_t entry;

    keys = '{first, second};
    shared = slot_of(first, way);
    wait_learning_idle();
    counters_clear();

    // The first learn in cycle 0, the second in cycle "spacing", and the
    // two keys in turn up to cycle 80
    start = cycle + 8;
    schedule_lookup(start, first, 1'b1);
    for (int t = 1; t <= 80; t++)
      if (t == spacing)
        schedule_lookup(start + t, second, 1'b1);
      else if (t < spacing || (t - spacing) % 2 == 1)
        schedule_lookup(start + t, first, 1'b0);
      else
        schedule_lookup(start + t, second, 1'b0);
    wait_lookups_done();
    wait_learning_idle();

    // What the table holds
    present = 0;
    holder = -1;
    foreach (keys[i]) begin
      count_copies(keys[i], copies[i], way_found[i]);
      present += copies[i];
      if (copies[i] > 0)
        holder = i;
    end
    table_read(shared, entry, 1'b0);
    counter_read(REG_CNT_LEARN_QUEUED, queued);
    counter_read(REG_CNT_INSERTS, inserts);
    counter_read(REG_CNT_BUCKET_FULL, full);
    holds = "another key";
    if (!entry.valid)
      holds = "nothing";
    else if (entry.key == first)
      holds = "the first key";
    else if (entry.key == second)
      holds = "the second key";
    $display("shared bucket, second learn %0d cycles after the first: slot %h holds %s, %0d queued, %0d inserts, %0d bucket full, hits from cycles %0d and %0d",
             spacing, shared, holds, queued, inserts, full, has_hit(first) ? first_hit_issued[first] - start : -1,
             has_hit(second) ? first_hit_issued[second] - start : -1);

    if (present != 1 || holder < 0 || way_found[holder] != way || entry.key !== keys[holder] || !entry.valid)
      fail($sformatf("spacing %0d: %0d and %0d copies of the two keys, expected exactly one in slot %h", spacing,
                     copies[0], copies[1], shared));
    if (queued != 2)
      fail($sformatf("spacing %0d: CNT_LEARN_QUEUED is %0d, expected 2", spacing, queued));
    if (inserts != present || full != 2 - present)
      fail($sformatf("spacing %0d: CNT_INSERTS %0d and CNT_BUCKET_FULL %0d, but the table holds %0d of the two keys",
                     spacing, inserts, full, present));
    foreach (keys[i])
      if (copies[i] == 0 && has_hit(keys[i]))
        fail($sformatf("spacing %0d: key %h was answered hit from cycle %0d and is in none of its buckets",
                       spacing, keys[i], first_hit_issued[keys[i]]));

    // The holder hits and the other key misses; the slot is then emptied
    // for the next spacing
    foreach (keys[i])
      if (copies[i] > 0)
        model_present(keys[i], cycle);
      else
        model_gone(keys[i]);
    look_up_all(keys);
    table_write(shared, holder >= 0 ? keys[holder] : first, 24'd0, 1'b0, 1'b0, response, 8'd0, 1'b1);
    foreach (keys[i]) begin
      model_gone(keys[i]);
      forget_hits(keys[i]);
    end
  endtask

  // One round of crowded learning: about 40 keys of one crowd fill most of
  // its 64 slots, then a burst of new keys of the crowd is learned at line
  // rate and looked up in turn. Every burst key that the table holds
  // afterwards must hit, every other one must never have hit, and the
  // counters must agree.
  task automatic crowded_round(input int round, input int fill, input int burst_size, output int dropped,
                               output int lost);
    logic [63:0] base;
    logic [63:0] key;
    logic [63:0] burst[$];
    logic [23:0] signatures[$];
    longint      queued;
    longint      inserts;
    longint      full;
    longint      filled;
    longint      start;
    bit          hits[$];
    int          present;

    base = new_crowd_base();
    counters_clear();
    for (int i = 0; i < fill; i++)
      send_lookup(crowd_key(base), 1'b1);
    wait_lookups_done();
    wait_learning_idle();
    counter_read(REG_CNT_INSERTS, filled);
    counters_clear();

    while (burst.size() < burst_size) begin
      key = crowd_key(base);
      if (!(signature_of(key) inside {signatures})) begin
        signatures.push_back(signature_of(key));
        burst.push_back(key);
      end
    end
    start = cycle + 8;
    foreach (burst[i])
      schedule_lookup(start + i, burst[i], 1'b1);
    for (int t = burst_size; t < burst_size + 64; t++)
      schedule_lookup(start + t, burst[t % burst_size], 1'b0);
    wait_lookups_done();
    wait_learning_idle();

    probe_keys(burst, hits);
    counter_read(REG_CNT_LEARN_QUEUED, queued);
    counter_read(REG_CNT_INSERTS, inserts);
    counter_read(REG_CNT_BUCKET_FULL, full);
    present = 0;
    lost = 0;
    foreach (burst[i])
      if (hits[i]) begin
        present++;
        model_present(burst[i], cycle);
      end else begin
        if (has_hit(burst[i]))
          lost++;
        model_gone(burst[i]);
      end
    dropped = int'(full);
    $display("crowd %0d: %0d of 64 slots filled, %0d of %0d burst keys present, %0d queued, %0d inserts, %0d bucket full, %0d lost after a hit",
             round, filled, present, burst_size, queued, inserts, full, lost);
    if (queued != burst_size || inserts + full != burst_size || inserts != present)
      fail($sformatf("crowd %0d: CNT_LEARN_QUEUED %0d, CNT_INSERTS %0d and CNT_BUCKET_FULL %0d, but %0d of %0d burst keys hit",
                     round, queued, inserts, full, present, burst_size));
    if (lost > 0)
      fail($sformatf("crowd %0d: %0d burst keys hit during the burst and are gone afterwards", round, lost));
  endtask

  task automatic run_learn_shared_bucket();
    logic [63:0] first;
    logic [63:0] second;
    int          way;
    int          dropped;
    int          lost;
    int          dropped_total;
    int          lost_total;

    watchdog_cycles = cycle + 40000;
    wait_until_ready();
    set_ctrl(1'b1, 1'b0);
    traffic = TRAFFIC_IDLE;
    hit_tracking = 1'b1;

    // Two keys that share their bucket in way 3, all their other buckets taken
    way = 3;
    first = fresh_key();
    second = key_for_bucket(way, bucket_of(first, way));
    leave_one_way(first, way);
    leave_one_way(second, way);
    for (int spacing = 1; spacing <= 11; spacing++)
      check_shared_bucket(first, second, way, spacing);

    // Crowded learning
    make_crowd_basis(6);
    foreach (crowd_basis[i])
      for (int w = 0; w < 8; w++) begin
        logic [8:0] index;
        index = bucket_of(crowd_basis[i], w);
        if (index[5:0] != 0)
          fail($sformatf("crowd vector %h has index %h in way %0d", crowd_basis[i], index, w));
      end
    $display("crowd span of %0d dimensions", crowd_basis.size());
    dropped_total = 0;
    lost_total = 0;
    for (int round = 0; round < 20; round++) begin
      crowded_round(round, 40, 12, dropped, lost);
      dropped_total += dropped;
      lost_total += lost;
    end
    $display("crowded learning: %0d bucket-full drops, %0d keys lost after a hit, %0d misses after a hit",
             dropped_total, lost_total, misses_after_hit);
    if (dropped_total == 0)
      fail("no burst key failed as bucket full, so the crowds were too empty to test anything");
    hit_tracking = 1'b0;
  endtask

  // Run: claim_verify
  // The CAM entries are taken lowest first, so two keys learned one cycle
  // apart into an empty CAM sit in entries 0 and 1. Each attempt below
  // first learns a pair whose second key can only go to slot X, and then
  // a pair whose first key can only go to X, so that the second insert
  // reuses the entry of an insert to X. In the empty case the second key
  // can only go to Y, which the CPU fills after its lookup. In the full
  // case Y lies in the way of X, and the CPU fills X after the first key's
  // lookup. Each insert must act on the verify read of its own slot alone.
  logic [63:0] claim_previous;
  logic [63:0] claim_first;
  logic [63:0] claim_second[2];
  logic [11:0] claim_x;
  logic [11:0] claim_y[2];

  function automatic bit reads_claim_slots(input logic [63:0] key);
    for (int way = 0; way < 8; way++)
      if (slot_of(key, way) == claim_x || slot_of(key, way) == claim_y[0] || slot_of(key, way) == claim_y[1])
        return 1'b1;
    return 1'b0;
  endfunction

  // A key whose buckets are all taken but the one in the given way, which
  // must be an empty slot outside the buckets of the keys chosen before
  task automatic claim_key(input int way, output logic [63:0] key);
    table_entry_t entry;
    forever begin
      key = fresh_key();
      if (!reads_claim_slots(key)) begin
        table_read(slot_of(key, way), entry, 1'b0);
        if (entry.response === AXI_OKAY && !entry.valid)
          break;
      end
    end
    leave_one_way(key, way);
  endtask

  task automatic claim_attempt(input bit full_case, input int spacing, input int offset, output bit failed);
    logic [63:0] second;
    logic [63:0] other;
    logic [63:0] partner;
    logic [11:0] y;
    logic [11:0] written;
    logic [1:0]  response;
    longint      start;
    longint      inserts;
    longint      full;
    longint      value;
    int          errors_before;
    string       label;
    table_entry_t entry;

    errors_before = error_count;
    label = $sformatf("case, second learn %0d and CPU write %0d cycles after the first learn", spacing, offset);
    label = full_case ? {"full ", label} : {"empty ", label};
    second = claim_second[full_case];
    y = claim_y[full_case];

    // Entry 1 holds X from the previous key's insert
    do
      partner = fresh_key();
    while (reads_claim_slots(partner));
    start = cycle + 8;
    schedule_lookup(start, partner, 1'b1);
    schedule_lookup(start + 1, claim_previous, 1'b1);
    wait_lookups_done();
    wait_learning_idle();
    table_read(claim_x, entry, 1'b0);
    if (!entry.valid || entry.key !== claim_previous)
      fail($sformatf("%s: slot %h holds key %h, not the previous key", label, claim_x, entry.key));
    table_write(claim_x, claim_previous, 24'd0, 1'b0, 1'b0, response, 8'd0, 1'b1);

    // The CPU fills Y, or X in the full case
    written = full_case ? claim_x : y;
    other = key_for_bucket(written[11:9], written[8:0]);
    preload_entry(written, other, source_of(other), 1'b1, 1'b0);
    counter_read(REG_CNT_INSERTS, inserts);
    counter_read(REG_CNT_BUCKET_FULL, full);

    start = cycle + 8;
    schedule_lookup(start, claim_first, 1'b1);
    schedule_lookup(start + spacing, second, 1'b1);
    model_write_begin(written, other, source_of(other), 1'b1);
    table_command_at(start + offset, CMD_WRITE, response);
    model_write_end(written, other, source_of(other), 1'b1, 1'b0, response === AXI_OKAY, 1'b0);
    wait_lookups_done();
    wait_learning_idle();

    // The CPU's entry stays, the key whose slot stayed free is there, and
    // the other one was written before the CPU write or failed as bucket full
    table_read(written, entry, 1'b0);
    if (!entry.valid || entry.key !== other)
      fail($sformatf("%s: slot %h holds key %h (valid %0d) after the CPU wrote key %h", label, written,
                     entry.key, entry.valid, other));
    table_read(full_case ? y : claim_x, entry, 1'b0);
    if (!entry.valid || entry.key !== (full_case ? second : claim_first))
      fail($sformatf("%s: slot %h holds key %h (valid %0d), not the %s key whose only free slot it was", label,
                     full_case ? y : claim_x, entry.key, entry.valid, full_case ? "second" : "first"));
    counter_read(REG_CNT_INSERTS, value);
    inserts = value - inserts;
    counter_read(REG_CNT_BUCKET_FULL, value);
    full = value - full;
    if (inserts + full != 2 || inserts == 0)
      fail($sformatf("%s: %0d inserts and %0d bucket-full drops for two learns, one of them into a free slot",
                     label, inserts, full));
    failed = error_count != errors_before;

    // Lookups agree, then X and Y are emptied again
    if (full_case) begin
      model_present(second, cycle);
      model_gone(claim_first);
    end else begin
      model_present(claim_first, cycle);
      model_gone(second);
    end
    look_up_all('{claim_first, second, other});
    table_write(claim_x, full_case ? other : claim_first, 24'd0, 1'b0, 1'b0, response, 8'd0, 1'b1);
    table_write(y, full_case ? second : other, 24'd0, 1'b0, 1'b0, response, 8'd0, 1'b1);
    model_gone(claim_first);
    model_gone(second);
    model_gone(other);
  endtask

  task automatic run_claim_verify();
    int attempts;
    int failures;
    bit failed;

    watchdog_cycles = cycle + 40000;
    wait_until_ready();
    set_ctrl(1'b1, 1'b0);
    traffic = TRAFFIC_IDLE;

    // X in way 6, Y in way 2 for the empty case and in way 6 for the full case
    claim_x = 12'hfff;
    claim_y = '{12'hfff, 12'hfff};
    claim_key(6, claim_previous);
    claim_x = slot_of(claim_previous, 6);
    do
      claim_first = key_for_bucket(6, claim_x[8:0]);
    while (claim_first == claim_previous);
    leave_one_way(claim_first, 6);
    claim_key(2, claim_second[0]);
    claim_y[0] = slot_of(claim_second[0], 2);
    claim_key(6, claim_second[1]);
    claim_y[1] = slot_of(claim_second[1], 6);

    attempts = 0;
    failures = 0;
    for (int spacing = 2; spacing <= 4; spacing++)
      for (int offset = -1; offset <= 6; offset++) begin
        claim_attempt(1'b0, spacing, spacing + offset, failed);
        failures += failed;
        claim_attempt(1'b1, spacing, offset, failed);
        failures += failed;
        attempts += 2;
      end
    $display("claim against verify data: %0d of %0d attempts failed", failures, attempts);

    check_cpu_write_over_learn();
  endtask

  // CPU write over a learned key
  // One key has a single empty bucket, and the CPU writes another key's
  // entry there, valid and then invalid, at TBL_CMD handshakes from a few
  // cycles before the key's learn to well after the key hits. Every lookup
  // of the key is recorded here rather than in the model, since a hit may
  // turn into a miss once the write can have been granted.
  localparam int OVERWRITE_FIRST = -4;
  localparam int OVERWRITE_LAST = 24;

  bit          overwrite_watching = 1'b0;
  logic [63:0] overwrite_key;
  logic [63:0] overwrite_other;
  logic [11:0] overwrite_slot;
  longint      overwrite_issued[$];
  bit          overwrite_hit[$];
  logic [23:0] overwrite_result[$];
  longint      overwrite_lag;
  bit          overwrite_parity;
  longint      overwrite_inserts;
  longint      overwrite_full;

  always @(posedge clk)
    if (overwrite_watching && rsp_valid && tagged_key[rsp_tag] == overwrite_key) begin
      overwrite_issued.push_back(tagged_issued[rsp_tag]);
      overwrite_hit.push_back(rsp_hit);
      overwrite_result.push_back(rsp_result);
    end

  // TBL_INDEX and TBL_KEY_* stay on the slot and the other key throughout
  task automatic empty_overwrite_slot();
    logic [1:0] response;
    reg_write(REG_TBL_RESULT, 32'd0);
    table_command(CMD_WRITE, response);
    if (response !== AXI_OKAY)
      fail($sformatf("emptying slot %h answered %0d", overwrite_slot, response));
  endtask

  // Outcome letters: F bucket full, D pending insert dropped by the write,
  // O inserted and then overwritten, K inserted after the write
  task automatic overwrite_attempt(input bit valid_write, input int offset, output string outcome);
    longint       command_at;
    longint       learn_at;
    longint       last_at;
    longint       handshake;
    longint       answered;
    longint       first_hit;
    longint       lost_at;
    longint       inserts;
    longint       full;
    longint       value;
    logic [1:0]   response;
    int           expected;
    int           wrong;
    longint       at;
    string        problem;
    bit           present;
    bit           early_hit;
    string        label;
    table_entry_t entry;

    label = $sformatf("CPU write %0d cycles after the learn", offset);
    label = valid_write ? {"valid ", label} : {"invalid ", label};
    if (valid_write)
      reg_write(REG_TBL_RESULT, {8'd1, source_of(overwrite_other)});

    // The handshake comes in a fixed AXI phase, so the learn moves instead
    command_at = cycle + 4 + (offset > 0 ? offset : 0);
    if (command_at[0] != overwrite_parity)
      command_at++;
    learn_at = command_at + overwrite_lag - offset;
    last_at = learn_at + 20;
    if (last_at < command_at + overwrite_lag + 14)
      last_at = command_at + overwrite_lag + 14;
    overwrite_issued.delete();
    overwrite_hit.delete();
    overwrite_result.delete();
    schedule_lookup(learn_at, overwrite_key, 1'b1, 1'b0);
    for (longint t = learn_at + 1; t <= last_at; t++)
      schedule_lookup(t, overwrite_key, 1'b0, 1'b0);
    table_command_at(command_at, CMD_WRITE, response);
    handshake = command_start_cycle;
    answered = command_end_cycle;
    if (response !== AXI_OKAY)
      fail($sformatf("%s: answered %0d", label, response));
    if (handshake - learn_at != offset)
      fail($sformatf("%s: TBL_CMD handshake came %0d cycles after the learn", label, handshake - learn_at));

    // One more lookup once learning is idle, then the slot and the counters
    wait_until(last_at);
    wait_learning_idle();
    send_lookup(overwrite_key, 1'b0, 1'b0);
    table_read(overwrite_slot, entry, 1'b0);
    present = entry.valid && entry.key == overwrite_key;
    counter_read(REG_CNT_INSERTS, value);
    inserts = value - overwrite_inserts;
    overwrite_inserts = value;
    counter_read(REG_CNT_BUCKET_FULL, value);
    full = value - overwrite_full;
    overwrite_full = value;
    expected = int'(last_at - learn_at) + 2;
    for (int waited = 0; waited < 20 && overwrite_issued.size() < expected; waited++)
      @(posedge clk);

    // Hits carry the learned result. A miss after a hit needs the write
    // granted, so after the handshake, and lasts. A hit that was answered
    // by the handshake means that the insert held the slot before the
    // grant, so the key must be gone from the B response on.
    first_hit = -1;
    lost_at = -1;
    early_hit = 1'b0;
    wrong = 0;
    foreach (overwrite_issued[i]) begin
      at = overwrite_issued[i] - learn_at;
      problem = "";
      if (overwrite_hit[i]) begin
        if (overwrite_result[i] !== source_of(overwrite_key))
          problem = $sformatf("hit with result %h, learned %h", overwrite_result[i], source_of(overwrite_key));
        else if (lost_at >= 0)
          problem = $sformatf("hit after the miss of cycle %0d", lost_at - learn_at);
        else if (valid_write && overwrite_issued[i] >= answered)
          problem = $sformatf("hit at or after the B response in cycle %0d", answered - learn_at);
        else if (early_hit && overwrite_issued[i] >= answered)
          problem = $sformatf("hit at or after the B response in cycle %0d, with a hit answered before the handshake",
                              answered - learn_at);
        if (first_hit < 0)
          first_hit = overwrite_issued[i];
        if (overwrite_issued[i] + LOOKUP_LATENCY <= handshake)
          early_hit = 1'b1;
      end else if (first_hit >= 0 && lost_at < 0) begin
        lost_at = overwrite_issued[i];
        if (lost_at <= handshake)
          problem = $sformatf("missed after the hit of cycle %0d, before the write could be granted",
                              first_hit - learn_at);
      end else if (overwrite_issued[i] >= learn_at + 16 && overwrite_issued[i] < handshake) begin
        problem = "missed 16 or more cycles after the learn, before the TBL_CMD handshake";
      end
      if (problem != "") begin
        if (wrong == 0)
          fail($sformatf("%s: lookup of cycle %0d %s", label, at, problem));
        wrong++;
      end
    end
    if (wrong > 1)
      note($sformatf("%s: %0d lookups of the key broke these rules", label, wrong));
    if (overwrite_issued.size() != expected)
      fail($sformatf("%s: %0d lookups of the key answered, %0d presented", label, overwrite_issued.size(),
                     expected));
    else if (overwrite_hit[$] && !present)
      fail($sformatf("%s: the last lookup hit, but slot %h does not hold the key", label, overwrite_slot));
    else if (!overwrite_hit[$] && present)
      fail($sformatf("%s: the last lookup missed, but slot %h holds the key", label, overwrite_slot));

    // The slot holds the CPU's valid entry, or the key or nothing after an
    // invalid write
    if (valid_write && (!entry.valid || entry.key !== overwrite_other || entry.result !== source_of(overwrite_other)))
      fail($sformatf("%s: slot %h holds key %h, result %h, valid %0d, not the CPU's entry", label,
                     overwrite_slot, entry.key, entry.result, entry.valid));
    else if (!valid_write && entry.valid && (!present || entry.result !== source_of(overwrite_key)))
      fail($sformatf("%s: slot %h holds key %h with result %h after an invalid write", label, overwrite_slot,
                     entry.key, entry.result));
    if (present && early_hit)
      fail($sformatf("%s: the key is in slot %h, though a hit was answered before the TBL_CMD handshake", label,
                     overwrite_slot));
    if (full != 0 && early_hit)
      fail($sformatf("%s: the insert failed as bucket full, though a hit was answered before the TBL_CMD handshake",
                     label));

    // An overwritten pending insert counts in neither counter
    if (inserts + full > 1 || (present && inserts != 1))
      fail($sformatf("%s: %0d inserts and %0d bucket full for one learn, and %0d copies of the key in slot %h",
                     label, inserts, full, present, overwrite_slot));

    if (present)
      outcome = "K";
    else if (full != 0)
      outcome = "F";
    else if (inserts != 0)
      outcome = "O";
    else
      outcome = "D";
    if (entry.valid)
      empty_overwrite_slot();
    model_gone(overwrite_key);
    model_gone(overwrite_other);
  endtask

  task automatic check_cpu_write_over_learn();
    longint queued;
    longint value;
    int     copies;
    int     way_found;
    string  outcome;
    string  outcomes[2];
    string  valid_outcomes[int];
    bit     seen[string];
    string  kind_name;
    longint start;
    logic [1:0] response;

    watchdog_cycles = cycle + 12000;
    claim_key(5, overwrite_key);
    overwrite_slot = slot_of(overwrite_key, 5);
    overwrite_other = key_for_bucket(5, overwrite_slot[8:0]);
    overwrite_watching = 1'b1;

    for (int kind = 1; kind >= 0; kind--) begin
      // The first write sets the AXI phase of every later one
      preload_entry(overwrite_slot, overwrite_other, 24'd0, 1'b0, 1'b0);
      counter_read(REG_CNT_LEARN_QUEUED, queued);
      counter_read(REG_CNT_INSERTS, overwrite_inserts);
      counter_read(REG_CNT_BUCKET_FULL, overwrite_full);
      start = cycle + 4;
      overwrite_parity = start[0];
      table_command_at(start, CMD_WRITE, response);
      overwrite_lag = command_start_cycle - start;

      // Up to its grant a write acts alike whatever it holds, so an invalid
      // write must drop (D) or overwrite (O) the insert wherever the valid
      // one did. Where the valid write came first (F), the insert may read
      // the slot again and stay (K).
      outcomes[kind] = "";
      for (int offset = OVERWRITE_FIRST; offset <= OVERWRITE_LAST; offset++) begin
        overwrite_attempt(kind == 1, offset, outcome);
        outcomes[kind] = {outcomes[kind], outcome};
        if (kind == 1)
          valid_outcomes[offset] = outcome;
        else if (valid_outcomes[offset] != outcome && !(valid_outcomes[offset] == "F" && outcome == "K"))
          fail($sformatf("invalid CPU write %0d cycles after the learn: outcome %s, but %s for a valid write", offset,
                         outcome, valid_outcomes[offset]));
      end

      // Every learn queued
      counter_read(REG_CNT_LEARN_QUEUED, value);
      if (value - queued != OVERWRITE_LAST - OVERWRITE_FIRST + 1)
        fail($sformatf("CNT_LEARN_QUEUED counted %0d of %0d learns", value - queued,
                       OVERWRITE_LAST - OVERWRITE_FIRST + 1));
      if (kind == 1)
        kind_name = "Valid";
      else
        kind_name = "Invalid";
      $display("%s CPU writes over a learn, TBL_CMD %0d to %0d cycles after it: %s", kind_name,
               OVERWRITE_FIRST, OVERWRITE_LAST, outcomes[kind]);
    end
    overwrite_watching = 1'b0;

    // The emptying writes leave no copy of the key. A stray copy in one of
    // its static buckets would still be there.
    count_copies(overwrite_key, copies, way_found);
    if (copies != 0)
      fail($sformatf("key %h has %0d copies after the emptying writes, the first in way %0d", overwrite_key, copies,
                     way_found));

    // The valid writes must have met the insert before, while and after it
    // held the slot, or the offsets missed the window
    foreach (valid_outcomes[offset])
      seen[valid_outcomes[offset]] = 1'b1;
    if (!seen.exists("F") || !seen.exists("D") || !seen.exists("O"))
      fail($sformatf("valid CPU writes from %0d to %0d cycles after the learn ended %s, expected F, D and O among them",
                     OVERWRITE_FIRST, OVERWRITE_LAST, outcomes[1]));
  endtask
