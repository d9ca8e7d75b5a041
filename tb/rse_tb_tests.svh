// Runs of the top-level testbench, one task for each +test name

  // rpt_ready low and new flows on one pipeline until grants stop
  task automatic fill_report_fifo(int pipeline, int count);
    rpt_ready_percent = 0;
    for (int i = 0; i < count; i++) begin
      send(pipeline, random_message(), 0);
    end
    wait_core(20);
    while (core_edge - model.last_grant_edge < 12) @(core_sampled);
  endtask

  task automatic send_pair(logic [155:0] ingress_message, logic [155:0] egress_message);
    send(0, ingress_message, 0);
    send(1, egress_message, 0);
  endtask

  // accepted events per 1,000 core cycles, away from the start and end of a phase
  task automatic measure_rate(bit use_ingress, bit use_egress, int count, output int rate);
    longint first_edge;
    longint last_edge;
    int first_index;
    int last_index;
    accept_edges.delete();
    record_accepts = 1;
    for (int i = 0; i < count; i++) begin
      logic [155:0] message;
      message = traffic_message();
      if (use_ingress && use_egress) begin
        send(i % 2, message, 0);
      end
      else begin
        send(use_ingress ? 0 : 1, message, 0);
      end
    end
    while (send_ingress.size() != 0 || send_egress.size() != 0) @(core_sampled);
    record_accepts = 0;
    first_index = 100;
    last_index = accept_edges.size() - 100;
    first_edge = accept_edges[first_index];
    last_edge = accept_edges[last_index];
    rate = int'((longint'(last_index - first_index) * 1000) / (last_edge - first_edge));
    $display("steady state %s: %0d events in %0d core cycles, %0d per 1000",
             use_ingress && use_egress ? "both pipelines" : use_ingress ? "ingress alone" : "egress alone",
             last_index - first_index, last_edge - first_edge, rate);
  endtask

  task automatic test_workload();
    int rate [3];
    int lowest;
    start(32'd1000, 2'b11);
    new_pool(48, 0);
    traffic_new_percent = 12;
    traffic_same_percent = 0;

    phase("uncontended latency, single events with idle pipelines");
    measure_latency = 1;
    for (int i = 0; i < 16; i++) begin
      send(i % 2, random_message(), 0);
      wait_core(16);
    end
    wait_idle();
    measure_latency = 0;

    phase("register reads in the background, for activity on the fabric side");
    fork
      begin
        repeat (12) begin
          wait_core(300);
          busy_reads();
        end
      end
    join_none

    measure_rate(1, 1, 2600, rate[0]);
    measure_rate(1, 0, 1000, rate[1]);
    measure_rate(0, 1, 1000, rate[2]);
    wait_idle();
    quiet_counter_check();

    lowest = rate[0];
    if (rate[1] < lowest) lowest = rate[1];
    if (rate[2] < lowest) lowest = rate[2];
    if (latency_samples != 16) error($sformatf("bench: %0d latency samples, expected 16", latency_samples));
    $display("FIGURE events_per_kcycle %0d", lowest);
    $display("FIGURE latency_cycles %0d", longest_latency);
  endtask

  // lookup at position 13 takes index h from the lookup distance[h] before it
  task automatic forwarding_pattern(int distance0, int distance1, int distance2, int distance3, bit all_four, bit both);
    logic [155:0] sequence_messages [13];
    logic [55:0]  indices [13];
    logic [13:0]  target [4];
    int distance [4];
    distance[0] = distance0;
    distance[1] = distance1;
    distance[2] = distance2;
    distance[3] = distance3;
    for (int k = 0; k < 13; k++) begin
      sequence_messages[k] = random_message();
      indices[k] = message_indices(sequence_messages[k]);
    end
    for (int h = 0; h < 4; h++) begin
      target[h] = indices[13 - distance[h]][14*h +: 14];
    end
    if (!all_four) begin
      target[3] = 14'(random_below(16384));
    end
    for (int k = 0; k < 13; k++) begin
      send(both ? k % 2 : 0, sequence_messages[k], 0);
    end
    send(both ? 1 : 0, craft(target[0], target[1], target[2], target[3]), 0);
  endtask

  // Every lookup reads the same word of one macro (macro 2: of each macro in turn) in each
  // hash, so the inserts of the setters wait in the retry registers, and every third lookup
  // takes all four of its bits from setters at least six lookups back. Setters use only
  // bits of one parity, and probes then test every bit of the other parity, one hash at a
  // time, to find a bit that a merged write set by mistake.
  task automatic same_word_stream(int count, bit both, int macro, int parity);
    logic [13:0]  word_base [4];
    logic [5:0]   bits [4][64];
    bit           setter [64];
    bit           used [4][64];
    logic [155:0] messages [64];
    for (int h = 0; h < 4; h++) begin
      word_base[h] = {macro == 1 ? 1'b1 : 1'b0, 7'(random_below(128)), 6'b0};
      for (int b = 0; b < 64; b++) used[h][b] = 0;
    end
    for (int k = 0; k < count; k++) begin
      logic [13:0] index [4];
      int source;
      setter[k] = k < 8 || k % 3 != 0;
      if (!setter[k]) begin
        do begin
          source = random_below(k - 5);
        end while (!setter[source] || (macro == 2 && source % 2 != k % 2));
      end
      for (int h = 0; h < 4; h++) begin
        if (setter[k]) begin
          do begin
            bits[h][k] = {5'(random_below(32)), 1'(parity)};
          end while (used[h][bits[h][k]]);
          used[h][bits[h][k]] = 1;
        end
        else begin
          bits[h][k] = bits[h][source];
        end
        index[h] = word_base[h] | 14'(bits[h][k]);
        if (macro == 2 && k % 2 == 1) index[h][13] = !index[h][13];
      end
      messages[k] = craft(index[0], index[1], index[2], index[3]);
    end
    for (int k = 0; k < count; k++) begin
      send(both ? k % 2 : 0, messages[k], 0);
    end
    wait_idle();
    phase("the same lookups again, now from the macros and the retry registers");
    for (int k = 0; k < count; k++) begin
      send(both ? 1 - k % 2 : 0, messages[k], 0);
    end
    wait_idle();
    if (macro != 2) begin
      for (int h = 0; h < 4; h++) begin
        for (int b = 0; b < 32; b++) begin
          logic [13:0] index [4];
          int source;
          do begin
            source = random_below(count);
          end while (!setter[source]);
          for (int other = 0; other < 4; other++) begin
            index[other] = word_base[other] | 14'(bits[other][source]);
          end
          index[h] = word_base[h] | 14'({5'(b), 1'(1 - parity)});
          send(0, craft(index[0], index[1], index[2], index[3]), 0);
        end
      end
      wait_idle();
    end
  endtask

  // inserts of an earlier epoch are never seen: each probe takes one index from an
  // earlier flow and the other three from flows of this epoch
  task automatic generation_probes(logic [155:0] earlier [4]);
    logic [55:0] earlier_indices [4];
    logic [155:0] fresh [4];
    logic [55:0] fresh_indices [4];
    longint reports_before;
    for (int i = 0; i < 4; i++) begin
      earlier_indices[i] = message_indices(earlier[i]);
      fresh[i] = random_message();
      fresh_indices[i] = message_indices(fresh[i]);
      send(0, fresh[i], 0);
    end
    wait_idle();
    reports_before = model.report_sequence;
    for (int h = 0; h < 4; h++) begin
      for (int i = 0; i < 4; i++) begin
        logic [55:0] target;
        target = fresh_indices[i];
        target[14*h +: 14] = earlier_indices[i][14*h +: 14];
        send(1, craft(target[13:0], target[27:14], target[41:28], target[55:42]), 0);
      end
    end
    wait_idle();
    if (model.report_sequence - reports_before != 16) error("bench: a generation probe was not a report in the model");
  endtask

  task automatic test_filter();
    longint reports_before;
    logic [155:0] late_flows [2][4];
    start(32'd1700, 2'b11);

    phase("index 0 of each hash, which stale payload registers would set after the clear");
    for (int h = 0; h < 4; h++) begin
      late_flows[0][h] = random_message();
      send(0, late_flows[0][h], 0);
    end
    wait_idle();
    for (int h = 0; h < 4; h++) begin
      logic [55:0] target;
      target = message_indices(late_flows[0][h]);
      target[14*h +: 14] = 14'd0;
      send(1, craft(target[13:0], target[27:14], target[41:28], target[55:42]), 0);
    end
    wait_idle();
    if (model.report_sequence != 8) error("bench: the index 0 probes were not all reports in the model");

    // the directed sequences once in each generation
    for (int generation = 0; generation < 2; generation++) begin
      // no insert until the sweep of the old generation has ended
      if (generation == 1) begin
        wait_swap();
        wait_core(140);
        generation_probes(late_flows[0]);
      end

      phase($sformatf("generation %0d: the same message again at every distance from 1 to 12, back to back", generation));
      reports_before = model.report_sequence;
      for (int distance = 1; distance <= 12; distance++) begin
        logic [155:0] first;
        first = random_message();
        send(0, first, 0);
        for (int k = 1; k < distance; k++) begin
          send(0, random_message(), 0);
        end
        send(0, first, 0);
      end
      wait_idle();
      if (model.report_sequence - reports_before != 78) begin
        error($sformatf("bench: %0d reports from the distance sequence, expected 78", model.report_sequence - reports_before));
      end

      phase("four bits set by four different lookups at chosen distances");
      forwarding_pattern(1, 2, 3, 4, 1, 0);
      forwarding_pattern(2, 3, 4, 5, 1, 0);
      forwarding_pattern(4, 4, 4, 4, 1, 0);
      forwarding_pattern(3, 5, 7, 9, 1, 0);
      forwarding_pattern(1, 5, 9, 13, 1, 0);
      forwarding_pattern(4, 1, 6, 2, 1, 0);
      forwarding_pattern(6, 7, 8, 12, 1, 0);
      forwarding_pattern(1, 2, 3, 4, 0, 0);
      wait_idle();
      forwarding_pattern(1, 2, 3, 4, 1, 1);
      forwarding_pattern(2, 4, 6, 8, 1, 1);
      forwarding_pattern(5, 3, 1, 7, 1, 1);
      wait_idle();

      phase("reads and writes of one word at the same edges");
      same_word_stream(44, 0, 0, 0);
      same_word_stream(44, 0, 1, 0);
      same_word_stream(44, 1, 0, 1);
      same_word_stream(44, 1, 1, 1);
      same_word_stream(40, 0, 2, 0);

      phase("flows inserted late in the epoch, probed in the next one");
      for (int i = 0; i < 4; i++) begin
        late_flows[generation][i] = random_message();
        send(i % 2, late_flows[generation][i], 0);
      end
      wait_idle();
      if (model.epoch != generation) error("bench: the directed sequences crossed a swap");
    end
    wait_swap();
    wait_core(140);
    generation_probes(late_flows[1]);
    generation_probes(late_flows[0]);
    quiet_counter_check();

    phase("dense collisions in a small index space, both pipelines, random gaps and report stalls");
    new_pool(24, 1);
    traffic(70, 70, 40, 20);
    rpt_ready_percent = 80;
    wait_write_window();
    ahb_write(ADDRESS_EPOCH_LEN, 32'd256);
    wait_core(1500);
    traffic_stop();
    rpt_ready_percent = 100;
    wait_idle();

    phase("the last flows of an epoch probed after the next sweep of its generation");
    for (int i = 0; i < 4; i++) begin
      late_flows[1][i] = random_message();
      send(0, late_flows[1][i], 0);
    end
    wait_swap();
    wait_core(140);
    generation_probes(late_flows[1]);
    wait_swap();
    generation_probes(late_flows[1]);

    phase("lookups granted in the last cycles of an epoch, all in word 0, probed after the sweep");
    if (model.next_swap - core_edge < 10) wait_swap();
    wait_edge(model.next_swap - 6);
    for (int i = 0; i < 4; i++) begin
      logic [13:0] index [4];
      for (int h = 0; h < 4; h++) begin
        index[h] = {1'(i % 2), 7'd0, 6'(random_below(64))};
      end
      late_flows[0][i] = craft(index[0], index[1], index[2], index[3]);
      send(0, late_flows[0][i], 0);
    end
    wait_swap();
    wait_swap();
    wait_core(10);
    generation_probes(late_flows[0]);
  endtask

  task automatic test_epoch();
    logic [31:0] value;
    logic [31:0] lengths [8];
    logic [31:0] expected [9];
    logic [155:0] flows [4];
    longint reports_before;
    longint swaps_before;
    lengths = '{32'd1, 32'd255, 32'd256, 32'd257, 32'd400, 32'd300, 32'd500, 32'd270};
    expected = '{32'd256, 32'd256, 32'd256, 32'd256, 32'd257, 32'd400, 32'd300, 32'd500, 32'd256};
    start(32'd0, 2'b11);
    new_pool(10, 0);
    traffic(100, 30, 10, 10);

    phase("one EPOCH_LEN write in each epoch, which applies from the next swap");
    for (int i = 0; i < 8; i++) begin
      wait_edge(last_swap() + 30);
      ahb_write(ADDRESS_EPOCH_LEN, lengths[i]);
      if (i == 7) begin
        wait_core(30);
        ahb_write(ADDRESS_EPOCH_LEN, 32'd256);
      end
      ahb_read(ADDRESS_EPOCH_LEN, value);
      wait_swap();
      if (i > 0) begin
        longint length;
        length = model.swap_edges[$] - model.swap_edges[model.swap_edges.size() - 2];
        $display("epoch %0d ran %0d cycles", model.epoch - 1, length);
      end
    end
    swaps_before = model.swaps;
    wait_swap();
    if (model.swap_edges[$] - model.swap_edges[model.swap_edges.size() - 2] != 256) begin
      error("bench: the epoch after the double write is not 256 cycles");
    end
    for (int i = 1; i < 9; i++) begin
      longint length;
      length = model.swap_edges[i] - model.swap_edges[i - 1];
      if (length != expected[i]) error($sformatf("bench: epoch %0d ran %0d cycles, expected %0d", i, length, expected[i]));
    end

    phase("flows inserted, no traffic across two swaps, then sent again into the same generation");
    traffic_stop();
    wait_idle();
    for (int f = 0; f < 4; f++) begin
      flows[f] = random_message();
      send(0, flows[f], 0);
    end
    wait_idle();
    wait_swap();
    wait_swap();
    wait_core(20);
    reports_before = model.report_sequence;
    for (int f = 0; f < 4; f++) begin
      send(f % 2, flows[f], 0);
    end
    wait_idle();
    if (model.report_sequence - reports_before != 4) error("bench: the flows sent again were not all reports");

    phase("the same with rpt_ready held low across both swaps");
    rpt_ready_percent = 0;
    for (int f = 0; f < 4; f++) begin
      flows[f] = random_message();
      send(1, flows[f], 0);
    end
    wait_core(30);
    wait_swap();
    wait_swap();
    wait_core(20);
    reports_before = model.report_sequence;
    for (int f = 0; f < 4; f++) begin
      send(0, flows[f], 0);
    end
    wait_core(30);
    rpt_ready_percent = 100;
    wait_idle();
    if (model.report_sequence - reports_before != 4) error("bench: the flows sent again under backpressure were not all reports");

    phase("a fabric reset alone in mid-epoch: EPOCH_LEN returns to its default from the next swap");
    traffic(100, 30, 10, 10);
    wait_edge(last_swap() + 80);
    fabric_reset(3);
    ahb_read(ADDRESS_EPOCH_LEN, value);
    ahb_read(ADDRESS_CTRL, value);
    swaps_before = model.swaps;
    wait_swap();
    wait_core(700);
    if (model.swaps != swaps_before + 1) error("bench: swaps after the fabric reset");
    busy_reads();
  endtask

  task automatic test_merge();
    logic [155:0] first;
    logic [155:0] second;
    logic [155:0] third;
    logic [155:0] shared;
    longint merges_before;
    start(DEFAULT_EPOCH_LENGTH, 2'b11);

    phase("equal messages accepted at one edge: the pointer's copy is reported and the pointer toggles");
    first = random_message();
    second = random_message();
    third = random_message();
    send_pair(first, first);
    wait_idle();
    send_pair(second, second);
    wait_idle();
    send_pair(first, first);
    wait_idle();
    send_pair(random_message(), random_message());
    wait_idle();
    send_pair(third, third);
    wait_idle();
    if (model.merges != 4 || model.pointer != 1) error("bench: the tie sequence did not go as planned");
    quiet_counter_check();

    phase("a queue behind stalled grants on egress, the same message later on ingress");
    fill_report_fifo(0, 67);
    shared = random_message();
    send(1, random_message(), 0);
    send(1, shared, 0);
    wait_core(6);
    send(0, shared, 0);
    wait_core(10);
    merges_before = model.merges;
    rpt_ready_percent = 100;
    wait_idle();
    if (model.merges != merges_before + 1) error("bench: the queued copies did not merge");

    phase("copies accepted at different edges, each side first once, whatever the pointer names");
    for (int side = 0; side < 2; side++) begin
      fill_report_fifo(1 - side, 67);
      shared = random_message();
      send(side, shared, 0);
      wait_core(3);
      send(1 - side, shared, 0);
      wait_core(10);
      merges_before = model.merges;
      rpt_ready_percent = 100;
      wait_idle();
      if (model.merges != merges_before + 1) error("bench: the copies accepted apart did not merge");
    end
    quiet_counter_check();

    phase("rpt_ready low until grants stop with both pipelines at full rate, then released");
    new_pool(16, 0);
    traffic(100, 100, 70, 10);
    rpt_ready_percent = 0;
    wait_core(250);
    if (core_edge - model.last_grant_edge < 50) error("bench: grants did not stop under backpressure");
    rpt_ready_percent = 100;
    wait_core(200);
    rpt_ready_percent = 0;
    wait_core(150);
    rpt_ready_percent = 50;
    wait_core(300);
    rpt_ready_percent = 20;
    wait_core(200);
    traffic_stop();
    rpt_ready_percent = 100;
    wait_idle();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    longint clear_edge;
    longint accepted_before [2];
    start(32'd300, 2'b11);
    new_pool(12, 0);
    for (int i = 0; i < 5; i++) begin
      bit egress_enabled;
      traffic(100, 100, 30, 10);

      // the first swap after the clear uses the EPOCH_LEN that the fabric kept
      wait_edge(model.clear_end + 300 + 25);
      busy_reads();
      if (i == 1) begin
        quiet_counter_check();
        traffic(100, 100, 30, 10);
      end
      if (i == 2) begin
        wait_write_window();
        ahb_write(ADDRESS_CTRL, 32'h1);
        wait_core(80);
      end
      if (i == 3) begin
        wait_write_window();
        ahb_write(ADDRESS_CTRL, 32'h3);
        wait_core(80);
      end
      wait_core(17 + 13 * i);
      egress_enabled = fabric_control[1];

      // valid stays high on both ports through the reset
      core_reset(4 + i, i % 2);
      busy_reads();
      ahb_read(ADDRESS_CTRL, value);
      ahb_read(ADDRESS_EPOCH_LEN, value);
      busy_reads();
      wait_clear_end();
      clear_edge = core_edge;
      accepted_before[0] = accepted_total[0];
      accepted_before[1] = accepted_total[1];
      wait_core(1);
      if (accepted_total[0] != accepted_before[0] + 1) begin
        error("ingress took no event at the first edge after the clear");
      end
      if (egress_enabled && accepted_total[1] != accepted_before[1] + 1) begin
        error("egress took no event at the first edge after the clear");
      end
      if (!egress_enabled && accepted_total[1] != accepted_before[1]) begin
        error("egress took an event after the clear while CTRL disables it");
      end
      busy_reads();
    end
    wait_edge(model.clear_end + 300 + 25);
    busy_reads();
    if (stale_required_reads < 20) error("bench: too few reads fell where the view must be stale");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] first_values [5];
    logic [31:0] second_values [5];
    int id;
    first_values = '{32'h155, 32'h1AA, 32'h133, 32'h1CC, 32'h0F0};
    second_values = '{32'h1AA, 32'h133, 32'h1CC, 32'h10F, 32'h12C};
    start(32'd300, 2'b11);
    new_pool(12, 0);
    traffic(100, 50, 30, 10);
    wait_swap();
    wait_core(20);

    phase("register map and AHB-Lite rules, during traffic");
    ahb_read(ADDRESS_ID, value);
    ahb_write(ADDRESS_CTRL, 32'hFFFF_FFFF);
    ahb_read(ADDRESS_CTRL, value);
    void'(ahb_push(1, ADDRESS_EPOCH_LEN, 32'd333));
    id = ahb_push(0, ADDRESS_EPOCH_LEN, 0);
    ahb_wait(id);
    if (ahb_result[id] != 32'd333) error("a read right after a write of the same register misses the new value");
    void'(ahb_push(1, ADDRESS_STATUS, 32'hFFFF_FFFF));
    void'(ahb_push(1, ADDRESS_EPOCH, 32'hFFFF_FFFF));
    void'(ahb_push(1, ADDRESS_EVENTS_LO, 32'hFFFF_FFFF));
    void'(ahb_push(1, ADDRESS_REPORTS_HI, 32'hFFFF_FFFF));
    void'(ahb_push(1, ADDRESS_ID, 32'h0));
    void'(ahb_push(1, 12'h02C, 32'hFFFF_FFFF));
    id = ahb_push(1, 12'hFFC, 32'hFFFF_FFFF);
    ahb_wait(id);
    ahb_read(ADDRESS_ID, value);
    ahb_read(12'h02C, value);
    ahb_read(12'h800, value);
    ahb_read(12'hFFC, value);
    busy_reads();
    void'(ahb_push(1, ADDRESS_EPOCH_LEN, 32'd444, 3'b010, 0));
    void'(ahb_push(1, ADDRESS_EPOCH_LEN, 32'd555, 3'b010, 1, 2'b00));
    id = ahb_push(0, ADDRESS_EPOCH_LEN, 0);
    ahb_wait(id);
    if (ahb_result[id] != 32'd333) error("a transfer with hsel low or htrans IDLE changed EPOCH_LEN");
    void'(ahb_push(1, 12'h00B, 32'd300, 3'b000));
    id = ahb_push(0, 12'h009, 0, 3'b001);
    ahb_wait(id);
    if (ahb_result[id] != 32'd300) error("haddr[1:0] or hsize changed the register a transfer reaches");

    // an undefined-length burst: SEQ is taken like NONSEQ, and a closing BUSY is ignored
    void'(ahb_push(1, ADDRESS_ID, 32'h0, 3'b010, 1, 2'b10));
    void'(ahb_push(1, ADDRESS_CTRL, 32'h1, 3'b010, 1, 2'b11));
    void'(ahb_push(1, ADDRESS_EPOCH_LEN, 32'd999, 3'b010, 1, 2'b01));
    id = ahb_push(0, ADDRESS_EPOCH_LEN, 0);
    ahb_wait(id);
    if (ahb_result[id] != 32'd300) error("a BUSY transfer changed EPOCH_LEN");
    ahb_read(ADDRESS_CTRL, value);
    if (value != 32'h1) error("a SEQ write to CTRL was not taken");
    ahb_write(ADDRESS_CTRL, 32'h3);

    // ahb_hready low while another slave waits: the address phase held behind it is taken once
    for (int i = 0; i < 8; i++) begin
      void'(ahb_push_foreign(1 + i % 3));
      id = ahb_push(1, ADDRESS_CTRL, 32'h3);
      ahb_wait(id);
      wait_fab(2 + i);
    end
    void'(ahb_push_foreign(2));
    void'(ahb_push(1, ADDRESS_EPOCH_LEN, 32'd300));
    id = ahb_push(0, ADDRESS_EPOCH_LEN, 0);
    ahb_wait(id);

    for (int k = 0; k < 5; k++) begin
      wait_swap();
      wait_core(20);
      if (k == 2) begin
        ahb_write(ADDRESS_CTRL, 32'h2);
        wait_core(75);
      end
      if (k == 0) begin
        // the reset meets the data phase of a write, which is lost
        void'(ahb_push(1, ADDRESS_EPOCH_LEN, first_values[k], 3'b010, 1, 2'b10, 1));
      end
      else begin
        ahb_write(ADDRESS_EPOCH_LEN, first_values[k]);
        wait_fab(k - 1);
      end

      // a write and its read-back in the first cycles after ahb_hresetn rises
      void'(ahb_push(1, ADDRESS_EPOCH_LEN, second_values[k]));
      id = ahb_push(0, ADDRESS_EPOCH_LEN, 0);
      void'(ahb_push(0, ADDRESS_STATUS, 0));
      fabric_reset(2 + k);
      ahb_wait(id);
      if (first_transfer_edge != fab_release_edge) error("bench: the first transfer missed the first cycle after the reset");
      if (ahb_result[id] != second_values[k]) error("the write in the first cycle after the fabric reset was lost");
      ahb_read(ADDRESS_CTRL, value);
      if (value != 32'h3) error("CTRL did not return to its default after the fabric reset");
      busy_reads();
      wait_core(60);
      busy_reads();
    end
    wait_swap();
    wait_swap();
    busy_reads();

    // NONSEQ writes offered during the reset are not taken, and EPOCH_LEN keeps its reset value
    wait_write_window();
    fab_drive_in_reset = 1;
    fabric_reset(3);
    fab_drive_in_reset = 0;
    wait_fab(2);
    ahb_read(ADDRESS_EPOCH_LEN, value);
    if (value != DEFAULT_EPOCH_LENGTH) error("a write offered during the fabric reset was taken");
    if (stale_required_reads < 5) error("bench: too few reads fell where the view must be stale");
  endtask

  task automatic test_random();
    logic [31:0] value;
    int percents [5];
    percents = '{100, 100, 70, 30, 0};
    start(32'(random_below(421)), 2'b11);
    for (int phase = 0; phase < 6; phase++) begin
      longint phase_end;
      new_pool(4 + random_below(40), random_below(2) == 1);
      traffic(percents[random_below(4)], percents[random_below(5)], 5 + random_below(55), random_below(30));
      if (!traffic_enable[0] && !traffic_enable[1]) traffic(100, 0, 20, 0);
      rpt_ready_percent = random_below(3) == 0 ? 100 : 30 + random_below(70);
      phase_end = core_edge + 500 + random_below(500);
      while (core_edge < phase_end) begin
        wait_core(30 + random_below(90));
        case (random_below(6))
          0: busy_reads();
          1: begin
            if (write_is_safe()) ahb_write(ADDRESS_EPOCH_LEN, 32'(random_below(421)));
          end
          2: begin
            if (write_is_safe()) ahb_write(ADDRESS_CTRL, 32'(1 + random_below(3)));
          end
          3: begin
            int saved;
            saved = rpt_ready_percent;
            rpt_ready_percent = 0;
            wait_core(10 + random_below(110));
            rpt_ready_percent = saved;
          end
          4: begin
            rpt_ready_percent = 30 + random_below(71);
          end
          default: begin
            traffic_same_percent = random_below(40);
          end
        endcase
      end
    end
    wait_write_window();
    ahb_write(ADDRESS_CTRL, 32'h3);
    wait_core(CROSSING_CYCLES + 5);
    busy_reads();
  endtask

  // reads at every fabric edge, each checked against the model when it completes
  int stream_mode;
  int stream_ids [$];

  // 0 stops the stream, 1 reads EVENTS_LO alone, 2 reads every register in turn
  task automatic read_stream();
    logic [11:0] addresses [10];
    int next;
    addresses = '{ADDRESS_STATUS, ADDRESS_EVENTS_LO, ADDRESS_EVENTS_HI, ADDRESS_REPORTS_LO, ADDRESS_REPORTS_HI,
                  ADDRESS_SUPPRESSED_LO, ADDRESS_SUPPRESSED_HI, ADDRESS_EPOCH, ADDRESS_CTRL, ADDRESS_EPOCH_LEN};
    next = 0;
    forever begin
      @(fab_sampled);
      if (stream_mode == 1 && ahb_queue.size() == 0) begin
        stream_ids.push_back(ahb_push(0, ADDRESS_EVENTS_LO, 0));
      end
      else if (stream_mode == 2 && ahb_queue.size() == 0) begin
        void'(ahb_push(0, addresses[next], 0));
        next = (next + 1) % 10;
      end
    end
  endtask

  // no reset in progress, and every read must show a recent snapshot
  task automatic wait_view_settled();
    while (core_edge <= fab_stale_may_until || core_edge <= core_stale_may_until) @(core_sampled);
  endtask

  // While the counters move, each snapshot differs from the one before, so EVENTS_LO
  // read at every fabric edge changes at the edge where the fabric captures.
  task automatic find_snapshot_captures(output longint capture_edge, output int period);
    longint captures [$];
    longint last_edge;
    logic [31:0] last_value;
    int waited;
    stream_ids.delete();
    stream_mode = 1;
    last_edge = -10;
    last_value = 0;
    waited = 0;
    while (captures.size() < 2 && waited < 60) begin
      @(fab_sampled);
      waited++;
      while (stream_ids.size() > 0 && ahb_complete[stream_ids[0]]) begin
        int id;
        id = stream_ids.pop_front();
        if (ahb_result.exists(id)) begin
          if (ahb_data_edge[id] == last_edge + 1 && ahb_result[id] != last_value) begin
            captures.push_back(ahb_data_edge[id]);
          end
          last_edge = ahb_data_edge[id];
          last_value = ahb_result[id];
        end
      end
    end
    stream_mode = 2;
    if (captures.size() < 2) begin
      error("bench: two snapshot captures were not seen within 60 fabric cycles");
      capture_edge = fab_edge;
      period = 0;
      return;
    end
    capture_edge = captures[1];
    period = int'(captures[1] - captures[0]);

    // the sweeps below span 10 fabric cycles
    if (period > 10) error($sformatf("bench: a snapshot transfer took %0d fabric cycles, longer than the sweep", period));
  endtask

  // the core's CTRL copy seen through the idle egress port, whose ready then follows
  // the enable alone; the edge before the change is the core's capture
  task automatic find_configuration_capture(bit enable, output longint capture_edge);
    int waited;
    waited = 0;
    while (eg_evt_ready != enable && waited <= CROSSING_CYCLES + 4) begin
      @(core_sampled);
      waited++;
    end
    if (eg_evt_ready != enable) begin
      error($sformatf("egress ready did not follow a CTRL write of EG_EN = %0d", enable));
    end
    capture_edge = core_edge - 1;

    // Once the port shows the new enable, the core is known to hold the fabric's registers.
    tracker.pending.delete();
    tracker.settled_control = fabric_control;
    tracker.settled_length = fabric_length;
  endtask

  task automatic wait_egress_open();
    int waited;
    waited = 0;
    while (!eg_evt_ready && waited < FABRIC_WAIT + CROSSING_CYCLES + 20) begin
      @(core_sampled);
      waited++;
    end
    if (!eg_evt_ready) error("egress did not reopen after the fabric reset returned CTRL to its default");
  endtask

  // the first epoch after the clear runs for the EPOCH_LEN that the fabric kept
  task automatic first_swap_check();
    wait_swap();
    if (model.swap_edges[$] != model.clear_end + longint'(epoch_cycles(fabric_length))) begin
      error("bench: the first swap after the clear is not at C + EPOCH_LEN");
    end
    wait_core(20);
  endtask

  task automatic test_crossing_reset();
    longint capture_edge;
    int period;
    logic [31:0] value;
    bit enable;
    real window_start;
    real window_end;
    real reset_edge_time;
    watchdog_edge = 60000;
    start(32'd256, 2'b11);
    new_pool(16, 0);
    traffic(100, 60, 30, 10);
    stream_mode = 0;
    fork
      read_stream();
    join_none

    phase("epochs to an odd number, then EPOCH_LEN back to its reset value, so no swap meets a fabric reset");
    while (model.epoch != 2) wait_swap();
    wait_write_window();
    ahb_write(ADDRESS_EPOCH_LEN, DEFAULT_EPOCH_LENGTH);
    wait_swap();
    stream_mode = 2;
    wait_core(SNAPSHOT_AGE);

    phase("one-cycle fabric resets at every fabric edge of a snapshot transfer");
    for (int offset = 3; offset <= 12; offset++) begin
      wait_view_settled();
      find_snapshot_captures(capture_edge, period);
      wait_fab(offset - 3);
      fabric_reset(1);
      $display("snapshot captured at fabric edge %0d (period %0d), ahb_hresetn low at fabric edge %0d",
               capture_edge, period, fab_release_edge - 1);
      if (fab_release_edge - 1 != capture_edge + offset) error("bench: the fabric reset missed its edge");
    end
    wait_view_settled();
    quiet_counter_check();

    phase("one-cycle fabric resets at every fabric edge of a configuration transfer");
    traffic(100, 0, 30, 0);
    for (int offset = 0; offset <= 10; offset++) begin
      wait_egress_open();
      ahb_write(ADDRESS_CTRL, 32'h1);
      find_configuration_capture(0, capture_edge);
      @(fab_sampled);
      wait_fab(offset);
      fabric_reset(1);
      $display("configuration captured at core edge %0d, ahb_hresetn low at fabric edge %0d, core edge %0d",
               capture_edge, fab_release_edge - 1, core_edge);
      ahb_read(ADDRESS_CTRL, value);
      ahb_read(ADDRESS_EPOCH_LEN, value);
    end
    wait_egress_open();
    wait_view_settled();
    quiet_counter_check();

    phase("core resets at every core edge of a snapshot transfer, EPOCH_LEN 300 kept by the fabric");
    ahb_write(ADDRESS_EPOCH_LEN, 32'd300);
    wait_core(CROSSING_CYCLES + 5);
    traffic(100, 60, 30, 10);
    for (int offset = 0; offset < 28; offset++) begin
      wait_view_settled();
      find_snapshot_captures(capture_edge, period);
      wait_core(offset);
      core_reset(4 + offset % 3, offset % 2);
      $display("snapshot captured at fabric edge %0d (period %0d), core_rst_n fell %0d core edges after it was seen",
               capture_edge, period, offset + 1);
      wait_clear_end();
      first_swap_check();
    end
    wait_view_settled();
    quiet_counter_check();

    phase("core resets at every core edge of a configuration transfer, with EG_EN toggled each time");
    traffic(100, 0, 30, 0);
    enable = 0;
    for (int offset = 0; offset < 28; offset++) begin
      ahb_write(ADDRESS_CTRL, {30'd0, enable, 1'b1});
      find_configuration_capture(enable, capture_edge);
      wait_core(offset);
      core_reset(4 + offset % 3, offset % 2);
      $display("configuration captured at core edge %0d, core_rst_n fell after core edge %0d", capture_edge, core_edge);
      ahb_read(ADDRESS_CTRL, value);
      ahb_read(ADDRESS_EPOCH_LEN, value);
      wait_clear_end();
      wait_core(2);
      if (eg_evt_ready != enable) error("egress after the clear does not follow the CTRL that the fabric kept");
      first_swap_check();
      enable = !enable;
    end
    wait_view_settled();
    quiet_counter_check();

    // The fabric's request is held high through the core reset and falls with a long
    // fabric reset between edges E1 + 12 and E1 + 15. A core that waited its full 16
    // edges never sees it, and keeps the reset values of CTRL and EPOCH_LEN past C.
    phase("a fabric reset inside the core's configuration wait, held past the clear");
    ahb_write(ADDRESS_CTRL, 32'h1);
    find_configuration_capture(0, capture_edge);
    traffic(100, 0, 30, 0);
    core_reset(8, 0);
    wait_edge(core_release_edge + 3);
    window_start = $realtime - (core_period_ps / 4) / 1000.0 + 9 * core_period_ps / 1000.0 + 0.1;
    window_end = window_start - 0.1 + 3 * core_period_ps / 1000.0;
    @(fab_sampled);
    while ($realtime - 0.625 + 2 * fab_period_ps / 1000.0 <= window_start) @(fab_sampled);
    fab_reset_cycles = 40;
    fab_reset_request = 1;
    while (fab_reset_request) @(fab_sampled);
    reset_edge_time = $realtime - 0.625 + fab_period_ps / 1000.0;
    if (reset_edge_time <= window_start || reset_edge_time >= window_end) begin
      error("bench: the fabric reset fell outside edges E1 + 12 to E1 + 15");
    end
    tracker.reset_to_defaults();
    while (fab_in_reset) @(fab_sampled);
    wait_clear_end();
    wait_core(1);
    if (!eg_evt_ready) error("egress is closed after the clear, so the core took CTRL inside its configuration wait");
    wait_view_settled();
    stream_mode = 0;
    $display("%0d reads fell where the view must be stale", stale_required_reads);
    if (stale_required_reads < 1000) error("bench: too few reads fell where the view must be stale");
  endtask
