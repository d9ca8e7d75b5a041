// Reference model of the report suppression engine, cycle by cycle at the core ports
package rse_model_pkg;

  localparam logic [63:0] CRC_POLYNOMIAL = 64'h42F0E1EBA9EA3693;
  localparam int FIFO_DEPTH = 64;
  localparam int LOOKUP_STAGES = 6;
  localparam int MINIMUM_EPOCH = 256;
  localparam logic [1:0] DEFAULT_CONTROL = 2'b11;
  localparam logic [31:0] DEFAULT_EPOCH_LENGTH = 32'd1_000_000;

  // CRC-64/ECMA-182 over message bits 155 down to 0
  function automatic logic [63:0] crc_message(logic [155:0] message);
    logic [63:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 155; i >= 0; i--) begin
      feedback = crc[63] ^ message[i];
      crc = {crc[62:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLYNOMIAL;
      end
    end
    return crc;
  endfunction

  // CRC of a byte string, most significant bit first, for the standard check value
  function automatic logic [63:0] crc_bytes(logic [71:0] bytes);
    logic [63:0] crc;
    logic feedback;
    crc = '0;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[63] ^ bytes[i];
      crc = {crc[62:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLYNOMIAL;
      end
    end
    return crc;
  endfunction

  // four 14-bit indices, index h in bits 14h+13:14h
  function automatic logic [55:0] message_indices(logic [155:0] message);
    logic [63:0] crc;
    crc = crc_message(message);
    return crc[55:0];
  endfunction

  function automatic logic [31:0] epoch_cycles(logic [31:0] length);
    if (length < MINIMUM_EPOCH) begin
      return MINIMUM_EPOCH;
    end
    return length;
  endfunction

  typedef struct packed {
    logic [191:0] word;
    logic         source;
    logic [31:0]  tag;
    logic [63:0]  accept_edge;
  } event_t;

  typedef struct packed {
    logic [255:0] data;
    logic [63:0]  accept_edge;
  } report_t;

  typedef struct packed {
    logic [55:0] indices;
    logic        hit;
    logic [1:0]  count;
    report_t     report;
  } lookup_t;

  typedef struct packed {
    logic [63:0] earliest;
    logic [63:0] latest;
    logic [1:0]  control;
    logic [31:0] length;
  } config_change_t;

  // Messages with chosen indices. The CRC has no initial value and no final XOR,
  // so it is linear in the message, and key bits can be solved for any 56 index bits.
  class index_solver;
    logic [155:0] basis [56];
    bit usable;

    function new();
      logic [55:0]  vector [128];
      logic [155:0] combination [128];
      logic [55:0]  swap_vector;
      logic [155:0] swap_combination;
      int pivot;
      usable = 1;
      for (int i = 0; i < 128; i++) begin
        vector[i] = message_indices(156'(1) << i);
        combination[i] = 156'(1) << i;
      end
      for (int column = 0; column < 56; column++) begin
        pivot = -1;
        for (int row = column; row < 128; row++) begin
          if (pivot < 0 && vector[row][column]) begin
            pivot = row;
          end
        end
        if (pivot < 0) begin
          usable = 0;
          return;
        end
        swap_vector = vector[pivot];
        vector[pivot] = vector[column];
        vector[column] = swap_vector;
        swap_combination = combination[pivot];
        combination[pivot] = combination[column];
        combination[column] = swap_combination;
        for (int row = 0; row < 128; row++) begin
          if (row != column && vector[row][column]) begin
            vector[row] = vector[row] ^ vector[column];
            combination[row] = combination[row] ^ combination[column];
          end
        end
      end
      for (int column = 0; column < 56; column++) begin
        basis[column] = combination[column];
      end
    endfunction

    // change key bits of base so that its indices become target
    function logic [155:0] craft(logic [155:0] base, logic [55:0] target);
      logic [55:0]  difference;
      logic [155:0] message;
      difference = target ^ message_indices(base);
      message = base;
      for (int column = 0; column < 56; column++) begin
        if (difference[column]) begin
          message = message ^ basis[column];
        end
      end
      return message;
    endfunction
  endclass

  // What the core holds of CTRL and EPOCH_LEN, with the changes still crossing
  class config_tracker;
    logic [1:0]     settled_control;
    logic [31:0]    settled_length;
    config_change_t pending [$];

    function new();
      settled_control = DEFAULT_CONTROL;
      settled_length = DEFAULT_EPOCH_LENGTH;
    endfunction

    function void reset_to_defaults();
      settled_control = DEFAULT_CONTROL;
      settled_length = DEFAULT_EPOCH_LENGTH;
      pending.delete();
    endfunction

    function void change(longint earliest, longint latest, logic [1:0] control, logic [31:0] length);
      config_change_t entry;
      entry.earliest = earliest;
      entry.latest = latest;
      entry.control = control;
      entry.length = length;
      pending.push_back(entry);
    endfunction

    // a change is kept two edges past its latest arrival, for the registers behind the copy
    function void settle(longint now);
      int last;
      last = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (longint'(pending[i].latest) + 2 <= now) begin
          last = i;
        end
      end
      if (last >= 0) begin
        settled_control = pending[last].control;
        settled_length = pending[last].length;
        for (int i = 0; i <= last; i++) begin
          void'(pending.pop_front());
        end
      end
    endfunction

    // 1 when the length at this edge is certain
    function bit length_at(longint now, output logic [31:0] length);
      length = settled_length;
      for (int i = 0; i < pending.size(); i++) begin
        if (longint'(pending[i].earliest) <= now && pending[i].length != settled_length) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // 1 when the enable of this pipeline is certain
    function bit enable_at(longint now, int pipeline, output bit enable);
      enable = settled_control[pipeline];
      for (int i = 0; i < pending.size(); i++) begin
        if (longint'(pending[i].earliest) <= now && pending[i].control[pipeline] != settled_control[pipeline]) begin
          return 0;
        end
      end
      return 1;
    endfunction

  endclass

  // The core from the event ports to the report port
  class rse_model;
    config_tracker configuration;

    // input stages, 0 ingress and 1 egress
    event_t in_ingress [$];
    event_t in_egress [$];
    bit     h1_valid [2];
    event_t h1 [2];
    bit     head_valid [2];
    event_t head [2];
    int unsigned tag_count;
    bit pointer;

    // lookups in sel, ra, macro, rb, dec, fmt
    bit      lookup_valid [LOOKUP_STAGES];
    lookup_t lookup [LOOKUP_STAGES];

    // report path
    report_t fifo [$];
    bit      out_valid;
    report_t out;
    bit      out_new;
    bit      hold_valid;
    report_t hold;
    bit      read_valid;
    report_t read_data;

    // epoch and filter
    bit          clearing;
    longint      clear_end;
    longint      next_swap;
    int unsigned epoch;
    bit [16383:0] filter_bits [4];

    // counters
    longint      events;
    longint      reports;
    longint      suppressed;
    int unsigned report_sequence;

    // statistics and findings
    string       problems [$];
    longint      grants;
    longint      merges;
    longint      swaps;
    longint      last_grant_edge;
    longint      swap_edges [$];
    bit          trace;

    function new(config_tracker tracker);
      configuration = tracker;
      core_reset();
    endfunction

    function void problem(longint now, string text);
      problems.push_back($sformatf("edge %0d: %s", now, text));
    endfunction

    // everything accepted and not reported is lost, and the clear starts
    function void core_reset();
      in_ingress.delete();
      in_egress.delete();
      for (int p = 0; p < 2; p++) begin
        h1_valid[p] = 0;
        head_valid[p] = 0;
      end
      tag_count = 0;
      pointer = 0;
      for (int k = 0; k < LOOKUP_STAGES; k++) begin
        lookup_valid[k] = 0;
      end
      fifo.delete();
      out_valid = 0;
      out_new = 0;
      hold_valid = 0;
      read_valid = 0;
      clearing = 1;
      clear_end = -1;
      next_swap = -1;
      epoch = 0;
      for (int h = 0; h < 4; h++) begin
        filter_bits[h] = '0;
      end
      events = 0;
      reports = 0;
      suppressed = 0;
      report_sequence = 0;
      last_grant_edge = -1;
    endfunction

    function void end_clear(longint now);
      logic [31:0] length;
      clearing = 0;
      clear_end = now;
      load_timer(now);
    endfunction

    function void load_timer(longint now);
      logic [31:0] length;
      if (!configuration.length_at(now, length)) begin
        problem(now, "EPOCH_LEN is still crossing when the epoch timer loads (test timing)");
      end
      next_swap = now + longint'(epoch_cycles(length));
    endfunction

    function int in_count(int pipeline);
      return pipeline == 0 ? in_ingress.size() : in_egress.size();
    endfunction

    function bit idle();
      if (in_ingress.size() != 0 || in_egress.size() != 0) return 0;
      for (int p = 0; p < 2; p++) begin
        if (h1_valid[p] || head_valid[p]) return 0;
      end
      for (int k = 0; k < LOOKUP_STAGES; k++) begin
        if (lookup_valid[k]) return 0;
      end
      if (fifo.size() != 0 || out_valid || hold_valid || read_valid) return 0;
      return 1;
    endfunction

    function int lookups_in_flight();
      int count;
      count = 0;
      for (int k = 0; k < LOOKUP_STAGES; k++) begin
        if (lookup_valid[k]) count++;
      end
      return count;
    endfunction

    // sequential Bloom filter in grant order
    function lookup_t decide(event_t reported, bit merged);
      lookup_t entry;
      logic [55:0] indices;
      bit hit;
      entry = '0;
      indices = message_indices(reported.word[155:0]);
      hit = 1;
      for (int h = 0; h < 4; h++) begin
        if (!filter_bits[h][indices[14*h +: 14]]) hit = 0;
      end
      if (!hit) begin
        for (int h = 0; h < 4; h++) begin
          filter_bits[h][indices[14*h +: 14]] = 1;
        end
      end
      entry.indices = indices;
      entry.hit = hit;
      entry.report.data = {report_sequence, epoch[15:0], indices[13:0], merged, reported.source, reported.word};
      entry.report.accept_edge = reported.accept_edge;
      if (!hit) begin
        report_sequence++;
      end
      return entry;
    endfunction

    function bit older(event_t this_event, event_t other_event);
      return this_event.tag < other_event.tag;
    endfunction

    function void grant(longint now, output bit granted, output lookup_t entry);
      bit both;
      int chosen;
      int distance;
      granted = 0;
      entry = '0;
      if (clearing) return;
      if (!head_valid[0] && !head_valid[1]) return;
      if (FIFO_DEPTH - fifo.size() <= lookups_in_flight()) return;
      both = head_valid[0] && head_valid[1];
      if (both) begin
        distance = int'(head[0].tag) - int'(head[1].tag);
        if (distance > 7 || distance < -7) begin
          problem(now, $sformatf("heads are %0d acceptances apart", distance));
        end
        if (head[0].tag == head[1].tag) begin
          chosen = pointer;
          pointer = !pointer;
        end
        else begin
          chosen = older(head[0], head[1]) ? 0 : 1;
        end
        if (head[0].word[155:0] == head[1].word[155:0]) begin
          entry = decide(head[chosen], 1);
          entry.count = 2;
          head_valid[0] = 0;
          head_valid[1] = 0;
          merges++;
        end
        else begin
          entry = decide(head[chosen], 0);
          entry.count = 1;
          head_valid[chosen] = 0;
        end
      end
      else begin
        chosen = head_valid[0] ? 0 : 1;
        entry = decide(head[chosen], 0);
        entry.count = 1;
        head_valid[chosen] = 0;
      end
      granted = 1;
      grants++;
      last_grant_edge = now;
      if (trace) begin
        $display("model %0d: grant %s serial %0d tag %0d count %0d hit %0d sequence %0d epoch %0d indices %h",
                 now, entry.report.data[192] ? "egress" : "ingress", entry.report.data[191:156], head[chosen].tag,
                 entry.count, entry.hit, entry.report.data[255:224], epoch, entry.indices);
      end
    endfunction

    // output register, hold register, FIFO read in flight and FIFO at one edge
    function void report_path(longint now, bit rpt_ready);
      bit handover;
      bit out_free;
      bit issue;
      bit arriving;
      bit bypass;
      report_t arrival;
      handover = out_valid && rpt_ready;
      out_free = !out_valid || handover;
      arriving = lookup_valid[LOOKUP_STAGES - 1] && !lookup[LOOKUP_STAGES - 1].hit;
      arrival = lookup[LOOKUP_STAGES - 1].report;
      // a read is issued when the hold register will be free after this edge
      issue = fifo.size() > 0 &&
              !((hold_valid && !out_free) || (hold_valid && read_valid) || (!hold_valid && read_valid && !out_free));
      bypass = arriving && fifo.size() == 0 && !read_valid && !hold_valid && out_free;
      out_new = 0;
      if (handover) begin
        out_valid = 0;
      end
      if (!out_valid) begin
        if (hold_valid) begin
          out = hold;
          out_valid = 1;
          out_new = 1;
          hold_valid = 0;
        end
        else if (read_valid) begin
          out = read_data;
          out_valid = 1;
          out_new = 1;
          read_valid = 0;
        end
        else if (bypass) begin
          out = arrival;
          out_valid = 1;
          out_new = 1;
        end
      end
      if (read_valid) begin
        if (hold_valid) begin
          problem(now, "model: FIFO read data has no register to go to");
        end
        hold = read_data;
        hold_valid = 1;
        read_valid = 0;
      end
      if (issue) begin
        read_data = fifo.pop_front();
        read_valid = 1;
      end
      if (arriving && !bypass) begin
        if (fifo.size() >= FIFO_DEPTH) begin
          problem(now, "model: report FIFO overflow");
        end
        fifo.push_back(arrival);
      end
    endfunction

    function void push_event(longint now, int pipeline, logic [191:0] word);
      event_t entry;
      entry.word = word;
      entry.source = pipeline[0];
      entry.tag = tag_count;
      entry.accept_edge = now;
      if (in_count(pipeline) >= 2) begin
        problem(now, $sformatf("%s accepted an event with both input entries full", pipeline == 0 ? "ingress" : "egress"));
      end
      if (pipeline == 0) begin
        in_ingress.push_back(entry);
      end
      else begin
        in_egress.push_back(entry);
      end
    endfunction

    function void advance_stage(int pipeline);
      if (!head_valid[pipeline] && h1_valid[pipeline]) begin
        head[pipeline] = h1[pipeline];
        head_valid[pipeline] = 1;
        h1_valid[pipeline] = 0;
      end
      if (!h1_valid[pipeline]) begin
        if (pipeline == 0 && in_ingress.size() > 0) begin
          h1[0] = in_ingress.pop_front();
          h1_valid[0] = 1;
        end
        if (pipeline == 1 && in_egress.size() > 0) begin
          h1[1] = in_egress.pop_front();
          h1_valid[1] = 1;
        end
      end
    endfunction

    // one rising edge of core_clk, with the handshakes seen at it
    function void step(longint now, bit accept_ingress, logic [191:0] word_ingress,
                       bit accept_egress, logic [191:0] word_egress, bit rpt_ready);
      bit granted;
      lookup_t entry;
      configuration.settle(now);
      if (clearing) begin
        if (accept_ingress || accept_egress) begin
          problem(now, "an event was accepted while the core is in reset or clearing");
        end
        out_new = 0;
        return;
      end

      grant(now, granted, entry);
      report_path(now, rpt_ready);

      for (int k = LOOKUP_STAGES - 1; k > 0; k--) begin
        lookup_valid[k] = lookup_valid[k - 1];
        lookup[k] = lookup[k - 1];
      end
      lookup_valid[0] = granted;
      lookup[0] = entry;

      // counters at the decision
      if (lookup_valid[4]) begin
        events += lookup[4].count;
        if (lookup[4].hit) begin
          suppressed += lookup[4].count;
        end
        else begin
          reports += 1;
          suppressed += lookup[4].count - 1;
        end
      end

      advance_stage(0);
      advance_stage(1);
      if (accept_ingress) begin
        push_event(now, 0, word_ingress);
      end
      if (accept_egress) begin
        push_event(now, 1, word_egress);
      end
      if (accept_ingress || accept_egress) begin
        tag_count++;
      end

      if (now == next_swap) begin
        epoch++;
        swaps++;
        swap_edges.push_back(now);
        for (int h = 0; h < 4; h++) begin
          filter_bits[h] = '0;
        end
        load_timer(now);
      end
    endfunction

    // ready flop after this edge; 0 means the value is not certain
    function bit ready_known(longint now, int pipeline, output bit ready);
      bit enable;
      bit known;
      if (clearing) begin
        ready = 0;
        return 1;
      end
      known = configuration.enable_at(now, pipeline, enable);
      ready = enable && in_count(pipeline) < 2;
      return known;
    endfunction
  endclass

endpackage
