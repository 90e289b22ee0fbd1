// Allocation cases: one slot wanted by two inserts, inserts beside a held bank

  // Two inserts for one slot
  // The first and second key share bucket X in one way, and every other
  // bucket of both is filled by the CPU. Three other learns go ahead of the
  // first key, so that its insert claims X with a verify read, while the
  // second key is learned later into an empty queue and takes its slot as it
  // leaves the queue. X must go to one of them and the other must fail as
  // bucket full. Both resets come before every attempt, because the way
  // loads and bank grants that decide the race carry over from earlier work.
  int          shared_way;
  logic [63:0] shared_first;
  logic [63:0] shared_second;
  logic [63:0] shared_leaders[$];

  function automatic void draw_shared_keys(input int way);
    logic [11:0] x;
    logic [11:0] filled[$];
    logic [23:0] signatures[$];
    logic [63:0] key;
    int          empty;
    bit          usable;

    shared_way = way;
    shared_first = fresh_key();
    do
      shared_second = key_for_bucket(way, bucket_of(shared_first, way));
    while (shared_second == shared_first || signature_of(shared_second) == signature_of(shared_first));
    x = slot_of(shared_first, way);
    for (int other = 0; other < 8; other++)
      if (other != way) begin
        filled.push_back(slot_of(shared_first, other));
        filled.push_back(slot_of(shared_second, other));
      end

    // Leaders keep clear of X and have at least four empty buckets
    signatures = '{signature_of(shared_first), signature_of(shared_second)};
    shared_leaders.delete();
    while (shared_leaders.size() < 3) begin
      key = fresh_key();
      usable = !(signature_of(key) inside {signatures});
      empty = 0;
      for (int other = 0; other < 8; other++) begin
        if (slot_of(key, other) == x)
          usable = 1'b0;
        if (!(slot_of(key, other) inside {filled}))
          empty++;
      end
      if (usable && empty >= 4) begin
        shared_leaders.push_back(key);
        signatures.push_back(signature_of(key));
      end
    end
  endfunction

  task automatic shared_slot_attempt(input int draw, input int spacing, output bit both_written);
    logic [63:0]  pair[$];
    logic [63:0]  everyone[$];
    logic [11:0]  x;
    longint       start;
    longint       queued;
    longint       inserts;
    longint       full;
    int           copies[2];
    int           way_found[2];
    int           holder;
    bit           hits[$];
    string        label;
    string        holds;
    table_entry_t entry;

    restart_between_cases();
    wait_until_ready();
    watchdog_cycles = cycle + 8000;
    set_ctrl(1'b1, 1'b0);
    pair = '{shared_first, shared_second};
    everyone = {pair, shared_leaders};
    x = slot_of(shared_first, shared_way);
    label = $sformatf("draw %0d, way %0d, second learn %0d cycles after the first", draw, shared_way, spacing);

    // Every bucket of the pair taken but X
    leave_one_way(shared_first, shared_way);
    leave_one_way(shared_second, shared_way);
    table_read(x, entry, 1'b0);
    if (entry.response !== AXI_OKAY || entry.valid)
      fail($sformatf("%s: slot %h not empty before the learns (response %0d, key %h)", label, x,
                     entry.response, entry.key));
    counters_clear();

    // Leaders in cycles 0 to 2, the pair in cycle 3 and 3 + spacing
    start = cycle + 8;
    foreach (shared_leaders[i])
      schedule_lookup(start + i, shared_leaders[i], 1'b1);
    schedule_lookup(start + 3, shared_first, 1'b1);
    schedule_lookup(start + 3 + spacing, shared_second, 1'b1);
    wait_lookups_done();
    wait_learning_idle();

    // Counters, X and the copies of the pair
    counter_read(REG_CNT_LEARN_QUEUED, queued);
    counter_read(REG_CNT_INSERTS, inserts);
    counter_read(REG_CNT_BUCKET_FULL, full);
    table_read(x, entry, 1'b0);
    holder = -1;
    foreach (pair[i]) begin
      count_copies(pair[i], copies[i], way_found[i]);
      if (entry.valid && entry.key == pair[i])
        holder = i;
    end
    probe_keys(everyone, hits);

    holds = holder == 0 ? "the first key" : holder == 1 ? "the second key" : entry.valid ? "another key" : "nothing";
    $display("shared slot, %s: slot %h holds %s, copies %0d and %0d, %0d queued, %0d inserts, %0d bucket full",
             label, x, holds, copies[0], copies[1], queued, inserts, full);
    both_written = inserts == 5 && full == 0;

    if (queued != 5)
      fail($sformatf("%s: CNT_LEARN_QUEUED %0d, expected 5, so the learns did not run as planned", label, queued));
    if (inserts != 4 || full != 1)
      fail($sformatf("%s: CNT_INSERTS %0d and CNT_BUCKET_FULL %0d, expected 4 and 1 for two learns whose only free bucket is slot %h",
                     label, inserts, full, x));
    if (holder < 0)
      fail($sformatf("%s: slot %h holds %s (key %h), expected one of the two keys", label, x, holds, entry.key));
    else if (copies[holder] != 1 || way_found[holder] != shared_way || copies[1 - holder] != 0)
      fail($sformatf("%s: %0d and %0d copies of the two keys with slot %h holding %s, expected that copy alone",
                     label, copies[0], copies[1], x, holds));

    // The holder hits and the other key misses; the leaders hit
    foreach (pair[i])
      if (hits[i] != (i == holder))
        fail($sformatf("%s: lookup of the %s key %s after the inserts, slot %h holds %s", label,
                       i == 0 ? "first" : "second", hits[i] ? "hit" : "missed", x, holds));
    for (int i = 2; i < everyone.size(); i++)
      if (!hits[i])
        fail($sformatf("%s: leader key %h missed after the inserts", label, everyone[i]));
  endtask

  task automatic run_shared_slot();
    int ways[$] = '{3, 6, 1, 4, 0, 7};
    int attempts;
    int faulty;
    bit both_written;

    attempts = 0;
    faulty = 0;
    foreach (ways[draw]) begin
      draw_shared_keys(ways[draw]);
      for (int spacing = 5; spacing <= 12; spacing++) begin
        shared_slot_attempt(draw, spacing, both_written);
        attempts++;
        faulty += both_written;
      end
    end
    $display("shared slot: both keys written in %0d of %0d attempts", faulty, attempts);
  endtask

  // Inserts beside a held bank
  // From cycle 0 one new key a cycle reads bank "bank" of way "way", and every
  // fourth one is learned. The inserts must keep pace through the other
  // ways. Each learned key is looked up again 17 cycles after its learn, in
  // place of a new key, to sample the learn latency. Only the first learn is
  // sure to meet an empty queue and a free pending entry, and only its probe
  // must hit.
  localparam int STREAM_CYCLES = 1024;
  localparam int PROBE_DELAY = 17;

  task automatic held_bank_stream(input int way, input bit bank);
    logic [63:0] keys[$];
    logic [63:0] learned[$];
    logic [63:0] key;
    bit          signature_used [logic [23:0]];
    bit          probed[$];
    bit          hits[$];
    longint      start;
    longint      inserts_early;
    longint      inserts_late;
    longint      early_at;
    longint      late_at;
    longint      queued;
    longint      inserts;
    longint      drop_full;
    longint      drop_dup;
    longint      full;
    int          probes;
    int          probe_hits;
    int          missing;
    string       label;

    restart_between_cases();
    wait_until_ready();
    watchdog_cycles = cycle + 12000;
    set_ctrl(1'b1, 1'b0);
    counters_clear();
    label = $sformatf("stream on bank %0d of way %0d", bank, way);

    // New keys of distinct signatures, all on the held bank
    while (keys.size() < STREAM_CYCLES) begin
      key = key_with_signature(8'(bank) << way, 8'd1 << way);
      if (!signature_used.exists(signature_of(key))) begin
        signature_used[signature_of(key)] = 1'b1;
        keys.push_back(key);
      end
    end

    // Learns in cycles 0, 4, 8, ..., probes PROBE_DELAY cycles after them
    start = cycle + 8;
    for (int t = 0; t < STREAM_CYCLES; t++)
      if (t % 4 == 0) begin
        schedule_lookup(start + t, keys[t], 1'b1);
        learned.push_back(keys[t]);
      end else if (t >= PROBE_DELAY && (t - PROBE_DELAY) % 4 == 0) begin
        schedule_lookup(start + t, keys[t - PROBE_DELAY], 1'b0);
      end else begin
        schedule_lookup(start + t, keys[t], 1'b0);
      end

    wait_until(start + 200);
    early_at = cycle;
    counter_read(REG_CNT_INSERTS, inserts_early);
    wait_until(start + 1008);
    late_at = cycle;
    counter_read(REG_CNT_INSERTS, inserts_late);
    wait_until(start + STREAM_CYCLES);
    wait_lookups_done();

    // Probe results, before any later lookup adds hits
    probes = 0;
    probe_hits = 0;
    foreach (learned[i])
      if (4 * i + PROBE_DELAY < STREAM_CYCLES) begin
        probed.push_back(state_of(learned[i]).hits > 0);
        probes++;
        probe_hits += probed[i];
      end
    wait_learning_idle();

    counter_read(REG_CNT_LEARN_QUEUED, queued);
    counter_read(REG_CNT_INSERTS, inserts);
    counter_read(REG_CNT_DROP_FULL, drop_full);
    counter_read(REG_CNT_DROP_DUP, drop_dup);
    counter_read(REG_CNT_BUCKET_FULL, full);
    probe_keys(learned, hits);
    missing = 0;
    foreach (learned[i])
      if (hits[i])
        model_present(learned[i], cycle);
      else
        missing++;

    $display("%s: %0d inserts from cycle %0d to %0d, %0d learns, %0d queued, %0d inserts, %0d dropped full, %0d duplicates, %0d bucket full",
             label, inserts_late - inserts_early, early_at - start, late_at - start, learned.size(), queued, inserts,
             drop_full, drop_dup, full);
    $display("%s: %0d of %0d learned keys hit %0d cycles after the learn, %0d of %0d hit after the stream", label,
             probe_hits, probes, PROBE_DELAY, learned.size() - missing, learned.size());

    if (drop_full != 0)
      fail($sformatf("%s: CNT_DROP_FULL %0d, expected no learn dropped", label, drop_full));
    if (inserts_late - inserts_early < 190)
      fail($sformatf("%s: CNT_INSERTS grew by %0d from cycle %0d to %0d, expected at least 190 at one insert every 4 cycles",
                     label, inserts_late - inserts_early, early_at - start, late_at - start));
    if (queued != learned.size() || inserts != learned.size() || drop_dup != 0 || full != 0)
      fail($sformatf("%s: CNT_LEARN_QUEUED %0d, CNT_INSERTS %0d, CNT_DROP_DUP %0d, CNT_BUCKET_FULL %0d for %0d learns of new keys",
                     label, queued, inserts, drop_dup, full, learned.size()));
    if (missing > 0)
      fail($sformatf("%s: %0d of %0d learned keys missed after the stream", label, missing, learned.size()));
    if (!probed[0])
      fail($sformatf("%s: the key learned in cycle 0 into an empty queue missed %0d cycles later", label,
                     PROBE_DELAY));
  endtask

  task automatic run_held_bank();
    held_bank_stream(0, 1'b1);
    held_bank_stream(5, 1'b0);
  endtask
