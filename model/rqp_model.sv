package rqp_model_pkg;

  localparam int CHANNELS = 4;
  localparam bit [23:0] LIMIT_RESET = 24'h402010;
  localparam bit [5:0] PRIORITY_RESET = 6'd24;

  localparam int INDEX_PRIORITY = 8'h04;
  localparam int INDEX_LANE_ORDER = 8'h05;
  localparam int INDEX_COUNT = 8'h08;
  localparam int INDEX_OUTSTANDING = 8'h0c;
  localparam int INDEX_LINK = 8'h10;

  localparam int OPCODE_READ = 0;
  localparam int OPCODE_WRITE = 1;
  localparam int OPCODE_CONFIG_WRITE = 2;
  localparam int OPCODE_CONFIG_READ = 3;

  localparam int TYPE_EMPTY = 0;
  localparam int TYPE_READ = 1;
  localparam int TYPE_WRITE = 2;
  localparam int TYPE_DATA = 3;

  // an old flit's first beat follows a core reset's assertion by at most this many periods of each clock
  localparam int OLD_FLIT_PERIODS = 4;

  // a request transferred this many core cycles or more after a transmit reset is asserted is never lost
  localparam int LOST_CYCLES = 8;

  // placement to lanes is bounded by this many core cycles when limits are judged
  localparam real LIMIT_WINDOW = 150.0;

  class rqp_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      bit [63:0] span;
      span = 64'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next()};
    endfunction
  endclass

  // request packet as offered at a port
  typedef struct {
    bit [63:0] cmd;
    bit [3:0][127:0] data;
    bit [3:0][15:0] mask;
    bit [3:0] last;
    int beats;
    int gap;
    int pause[4];
    bit timed;
    bit expect_given;
    bit [63:0] expect_value;
    bit [63:0] expect_care;
    bit [63:0] decoy;
  } packet_t;

  typedef struct {
    bit is_write;
    bit [63:0] cmd;
    bit [3:0][127:0] data;
    bit [3:0][15:0] mask;
    realtime ingress_time;
    bit timed;
    bit delivered;
  } request_t;

  // far end's view of one channel's stream
  typedef struct {
    int next_read;
    int next_write;
    bit write_open;
    int data_seen;
    bit resync_read;
    bit resync_write;
    realtime resync_time;
    int first_write_floor;
    int lost;
    int spent_read;
    int spent_write;
    int spent_data;
  } cursor_t;

  typedef struct {
    realtime time_set;
    bit [23:0] value;
  } limit_event_t;

  typedef struct {
    realtime time_set;
    bit [1:0] value;
  } order_event_t;

  typedef struct {
    longint due_cycle;
    bit [7:0] tag;
    bit [63:0] value;
    bit [63:0] care;
  } status_expect_t;

  typedef struct {
    realtime ready_time;
    int reads;
    int writes;
    int data;
  } credit_due_t;

  typedef struct {
    int channel;
    int reads;
    int writes;
    int data;
  } return_t;

  function automatic bit [63:0] sent_command(bit [63:0] cmd);
    return {cmd[63:16], 14'd0, cmd[1:0]};
  endfunction

  function automatic bit [39:0] address_of(bit [63:0] cmd);
    return cmd[63:24];
  endfunction

  function automatic bit [511:0] lanes_to_beat(bit [255:0] group_a, bit [255:0] group_b, bit [1:0] order);
    bit [511:0] beat;
    beat = '0;
    for (int lane = 0; lane < 16; lane++) begin
      beat[16 * (order[0] ? 15 - lane : lane) +: 16] = group_a[16 * lane +: 16];
      beat[256 + 16 * (order[1] ? 15 - lane : lane) +: 16] = group_b[16 * lane +: 16];
    end
    return beat;
  endfunction

  class channel_model;
    request_t requests[$];
    int reads[$];
    int writes[$];
    cursor_t cursor;
    credit_due_t due[$];
    int returned_read;
    int returned_write;
    int returned_data;
    bit hold;

    function new();
      cursor.next_read = 0;
      cursor.next_write = 0;
      cursor.write_open = 0;
      cursor.data_seen = 0;
      cursor.resync_read = 0;
      cursor.resync_write = 0;
      cursor.resync_time = 0;
      cursor.first_write_floor = 0;
      cursor.lost = 0;
      cursor.spent_read = 0;
      cursor.spent_write = 0;
      cursor.spent_data = 0;
      returned_read = 0;
      returned_write = 0;
      returned_data = 0;
      hold = 0;
    endfunction

    function int undelivered();
      int count;
      count = reads.size() - cursor.next_read + writes.size() - cursor.next_write;
      return count;
    endfunction

    function int outstanding_read();
      return cursor.spent_read - returned_read;
    endfunction

    function int outstanding_write();
      return cursor.spent_write - returned_write;
    endfunction

    function int outstanding_data();
      return cursor.spent_data - returned_data;
    endfunction
  endclass

  class epoch_model;
    channel_model channel[CHANNELS];
    int flit_sequence;

    function new();
      foreach (channel[c])
        channel[c] = new();
      flit_sequence = 0;
    endfunction
  endclass

  class rqp_model;
    realtime core_period;
    realtime tx_period;

    epoch_model current;
    epoch_model previous;
    bit previous_valid;

    // registers as the ports see them
    bit [23:0] limit[CHANNELS];
    bit [5:0] priority_threshold;
    bit [1:0] lane_order;
    limit_event_t limit_history[CHANNELS][$];
    order_event_t order_history[$];

    int framing[CHANNELS];
    int dropped[CHANNELS];

    // link reset bookkeeping
    bit link_reset_active;
    realtime link_reset_time;
    realtime core_reset_time;
    realtime core_reset_fall;
    bit tx_reset_seen;
    realtime tx_reset_time;
    bit lanes_only;
    int marks;
    int cut_flits;
    int dropped_partial;
    realtime old_flit_latest;
    int old_flits;
    int lost_cycle_latest;

    status_expect_t status_expect[$];

    // statistics
    int errors;
    int flits;
    int full_flits;
    int payload_slots;
    int delivered_reads;
    int delivered_writes;
    int latency_count;
    int latency_max;
    real latency_sum;
    int latency_samples[$];
    bit window_open;
    int window_full_flits;
    int window_flits;
    bit fairness_check;
    bit [3:0] header_previous;
    bit header_previous_valid;
    int fairness_pending;

    // far end return settings
    int return_delay_low;
    int return_delay_high;
    rqp_random random;

    int local_errors;
    bit local_commit;

    // far end controls
    packet_t to_send[CHANNELS][$];
    return_t inject[$];
    bit idle_in_tx_reset;
    int idle_delay;
    int slot_trace[CHANNELS][$];
    realtime flit_start[$];

    function new(realtime core_period_ns, realtime tx_period_ns, bit [63:0] seed);
      core_period = core_period_ns;
      tx_period = tx_period_ns;
      current = new();
      previous = null;
      previous_valid = 0;
      priority_threshold = PRIORITY_RESET;
      lane_order = 0;
      foreach (limit[c]) begin
        limit[c] = LIMIT_RESET;
        limit_history[c].push_back('{0, LIMIT_RESET});
        framing[c] = 0;
        dropped[c] = 0;
      end
      order_history.push_back('{0, 2'b00});
      link_reset_active = 1;
      link_reset_time = 0;
      core_reset_time = -1.0;
      core_reset_fall = -1.0;
      tx_reset_seen = 0;
      tx_reset_time = 0;
      lanes_only = 0;
      marks = 0;
      cut_flits = 0;
      dropped_partial = 0;
      old_flit_latest = -1.0;
      old_flits = 0;
      lost_cycle_latest = -1000000;
      errors = 0;
      flits = 0;
      full_flits = 0;
      payload_slots = 0;
      delivered_reads = 0;
      delivered_writes = 0;
      latency_count = 0;
      latency_max = 0;
      latency_sum = 0;
      window_open = 0;
      window_full_flits = 0;
      window_flits = 0;
      fairness_check = 0;
      header_previous = 0;
      header_previous_valid = 0;
      fairness_pending = 24;
      return_delay_low = 2;
      return_delay_high = 6;
      random = new(seed ^ 64'h5bd1_e995);
      local_errors = 0;
      local_commit = 1;
      idle_in_tx_reset = 0;
      idle_delay = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= 12)
        $display("%0.3f ns error: %s", $realtime, text);
    endfunction

    function void note(string text);
      local_errors++;
      if (local_commit)
        fail(text);
    endfunction

    // ingress

    // a transfer at an edge before a core reset is wiped by it, even when the bench learns of it later
    function bit before_reset(realtime edge_time);
      return edge_time < core_reset_time;
    endfunction

    function void accept_request(int c, packet_t packet, realtime edge_time);
      request_t request;
      if (before_reset(edge_time))
        return;
      request.is_write = packet.cmd[1:0] == OPCODE_WRITE;
      request.cmd = packet.cmd;
      request.data = packet.data;
      request.mask = packet.mask;
      request.ingress_time = edge_time;
      request.timed = packet.timed;
      request.delivered = 0;
      current.channel[c].requests.push_back(request);
      if (request.is_write)
        current.channel[c].writes.push_back(current.channel[c].requests.size() - 1);
      else
        current.channel[c].reads.push_back(current.channel[c].requests.size() - 1);
    endfunction

    function void count_framing(int c, realtime edge_time);
      if (before_reset(edge_time))
        return;
      if (framing[c] < 255)
        framing[c]++;
    endfunction

    function void config_write(bit [7:0] index, bit [63:0] value, realtime edge_time);
      realtime effect;
      if (before_reset(edge_time))
        return;
      effect = edge_time + 2 * core_period;
      if (index < 4) begin
        limit[index] = value[23:0];
        limit_history[index].push_back('{effect, value[23:0]});
      end else if (index == INDEX_PRIORITY) begin
        priority_threshold = value[5:0];
      end else if (index == INDEX_LANE_ORDER) begin
        lane_order = value[1:0];
        order_history.push_back('{effect, value[1:0]});
      end
    endfunction

    function bit [63:0] register_value(bit [7:0] index);
      if (index < 4)
        return {40'd0, limit[index]};
      if (index == INDEX_PRIORITY)
        return {58'd0, priority_threshold};
      if (index == INDEX_LANE_ORDER)
        return {62'd0, lane_order};
      return 64'd0;
    endfunction

    function bit register_static(bit [7:0] index);
      return index < 8'h08 || index > INDEX_LINK;
    endfunction

    function void config_read(packet_t packet, longint cycle, realtime edge_time);
      status_expect_t expect_entry;
      bit [7:0] index;
      if (before_reset(edge_time))
        return;
      index = packet.cmd[31:24];
      expect_entry.due_cycle = cycle + 2;
      expect_entry.tag = packet.cmd[23:16];
      if (packet.expect_given) begin
        expect_entry.value = packet.expect_value;
        expect_entry.care = packet.expect_care;
      end else if (register_static(index)) begin
        expect_entry.value = register_value(index);
        expect_entry.care = '1;
      end else begin
        expect_entry.value = 0;
        expect_entry.care = index == INDEX_LINK ? ~64'h3 : ~64'hff_ffff;
        if (index < INDEX_OUTSTANDING)
          expect_entry.care = ~64'hffff_ffff;
      end
      status_expect.push_back(expect_entry);
    endfunction

    // resets

    // Called at the edge at which the clk_core registers take the reset. Transfers up to the edge before belong to
    // the epoch that the reset empties.
    function void core_reset(realtime fall, realtime when);
      core_reset_time = when;
      core_reset_fall = fall;
      previous = current;
      previous_valid = 1;
      current = new();
      foreach (limit[c]) begin
        limit[c] = LIMIT_RESET;
        limit_history[c].push_back('{when, LIMIT_RESET});
        framing[c] = 0;
        dropped[c] = 0;
      end
      priority_threshold = PRIORITY_RESET;
      lane_order = 0;
      order_history.push_back('{when, 2'b00});
      status_expect.delete();
      if (!lanes_only) begin
        link_reset_active = 1;
        link_reset_time = when;
      end
      header_previous_valid = 0;
    endfunction

    // Called at the assertion of rst_tx_n. The far end acts on the reset only at the link reset mark.
    function void tx_reset(realtime when);
      foreach (current.channel[c])
        current.channel[c].cursor.resync_time = when + LOST_CYCLES * core_period;
      if (!lanes_only) begin
        link_reset_active = 1;
        link_reset_time = when;
      end
      tx_reset_seen = 1;
      tx_reset_time = when;
    endfunction

    // the epoch whose flits are on the lanes: an old one until the mark that follows a core reset
    function epoch_model receiving();
      return previous_valid ? previous : current;
    endfunction

    function bit partial_write_held();
      epoch_model epoch;
      epoch = receiving();
      foreach (epoch.channel[c])
        if (epoch.channel[c].cursor.write_open)
          return 1;
      return 0;
    endfunction

    // The far end acts on the link reset mark: a write received in part is dropped, and every channel's stream
    // starts again from its next command slot.
    function void link_mark(realtime when);
      marks++;
      if (previous_valid) begin
        foreach (previous.channel[c])
          if (previous.channel[c].cursor.write_open)
            dropped_partial++;
        previous_valid = 0;
      end
      foreach (current.channel[c]) begin
        if (current.channel[c].cursor.write_open)
          dropped_partial++;
        current.channel[c].cursor.resync_read = 1;
        current.channel[c].cursor.resync_write = 1;
        current.channel[c].cursor.write_open = 0;
        current.channel[c].cursor.data_seen = 0;
        current.channel[c].cursor.first_write_floor = current.channel[c].cursor.next_write;
      end
      current.flit_sequence = 0;
      if (lanes_only) begin
        link_reset_active = 1;
        link_reset_time = when;
      end
      header_previous_valid = 0;
    endfunction

    // core cycle after the last transmit reset in which a request now counted lost was transferred
    function void note_lost(request_t request);
      int cycles;
      if (!tx_reset_seen)
        return;
      cycles = $rtoi($ceil((request.ingress_time - tx_reset_time) / core_period - 0.001));
      if (cycles > lost_cycle_latest)
        lost_cycle_latest = cycles;
    endfunction

    // the far end raises credit_idle: pools restart empty from here
    function void link_restart(realtime when);
      link_reset_active = 0;
      foreach (current.channel[c]) begin
        current.channel[c].cursor.spent_read = 0;
        current.channel[c].cursor.spent_write = 0;
        current.channel[c].cursor.spent_data = 0;
        current.channel[c].returned_read = 0;
        current.channel[c].returned_write = 0;
        current.channel[c].returned_data = 0;
        current.channel[c].due.delete();
      end
    endfunction

    // credits

    function int limit_bound(int c, int pool, realtime seen);
      realtime window_start;
      int bound;
      int value;
      window_start = seen - LIMIT_WINDOW * core_period;
      bound = 0;
      foreach (limit_history[c][i]) begin
        value = int'(limit_history[c][i].value[8 * pool +: 8]);
        if (limit_history[c][i].time_set <= window_start)
          bound = value;
        else if (limit_history[c][i].time_set <= seen && value > bound)
          bound = value;
      end
      return bound;
    endfunction

    function void take_return(int c, int reads, int writes, int data);
      channel_model ch;
      int pools;
      if (link_reset_active)
        return;
      ch = current.channel[c];
      pools = 0;
      if (reads > ch.outstanding_read())
        pools++;
      else
        ch.returned_read += reads;
      if (writes > ch.outstanding_write())
        pools++;
      else
        ch.returned_write += writes;
      if (data > ch.outstanding_data())
        pools++;
      else
        ch.returned_data += data;
      dropped[c] = dropped[c] + pools > 255 ? 255 : dropped[c] + pools;
    endfunction

    // a return that the test sends itself; what it covers leaves the far end's holdings
    function void return_now(int c, int reads, int writes, int data, bit covered = 1);
      return_t entry;
      channel_model ch;
      int take;
      entry.channel = c;
      entry.reads = reads;
      entry.writes = writes;
      entry.data = data;
      inject.push_back(entry);
      if (!covered)
        return;
      ch = current.channel[c];
      foreach (ch.due[i]) begin
        take = ch.due[i].reads < reads ? ch.due[i].reads : reads;
        ch.due[i].reads -= take;
        reads -= take;
        take = ch.due[i].writes < writes ? ch.due[i].writes : writes;
        ch.due[i].writes -= take;
        writes -= take;
        take = ch.due[i].data < data ? ch.due[i].data : data;
        ch.due[i].data -= take;
        data -= take;
      end
      for (int i = ch.due.size() - 1; i >= 0; i--)
        if (ch.due[i].reads == 0 && ch.due[i].writes == 0 && ch.due[i].data == 0)
          ch.due.delete(i);
    endfunction

    function bit far_end_empty();
      foreach (current.channel[c])
        if (current.channel[c].due.size() != 0)
          return 0;
      return 1;
    endfunction

    // lane order allowed for a flit starting at the given time, one group
    function bit [1:0] orders_allowed(int group, realtime start);
      bit [1:0] allowed;
      bit settled;
      allowed = 0;
      settled = 0;
      for (int i = order_history.size() - 1; i >= 0; i--) begin
        if (order_history[i].time_set > start)
          continue;
        allowed[order_history[i].value[group]] = 1;
        if (start - order_history[i].time_set >= 5 * tx_period + 0.01) begin
          settled = 1;
          break;
        end
      end
      if (!settled && allowed == 0)
        allowed = 2'b01;
      return allowed;
    endfunction

    // flit checking

    function bit rule_read_clear(channel_model ch, inout cursor_t cursor, int request_index, int c);
      bit [39:0] address;
      address = address_of(ch.requests[request_index].cmd);
      for (int k = cursor.next_write; k < ch.writes.size() && ch.writes[k] < request_index; k++) begin
        if (address_of(ch.requests[ch.writes[k]].cmd) == address) begin
          if (cursor.resync_write) begin
            if (k + 1 > cursor.first_write_floor)
              cursor.first_write_floor = k + 1;
          end else begin
            note($sformatf("channel %0d read %0d (address %h) placed before the last data slot of older write %0d",
                           c, request_index, address, ch.writes[k]));
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void check_credit(channel_model ch, cursor_t cursor, int c, realtime seen);
      int bound;
      bound = limit_bound(c, 0, seen);
      if (cursor.spent_read - ch.returned_read > bound)
        note($sformatf("channel %0d read credits %0d outstanding beyond limit %0d", c,
                       cursor.spent_read - ch.returned_read, bound));
      bound = limit_bound(c, 1, seen);
      if (cursor.spent_write - ch.returned_write > bound)
        note($sformatf("channel %0d write credits %0d outstanding beyond limit %0d", c,
                       cursor.spent_write - ch.returned_write, bound));
      bound = limit_bound(c, 2, seen);
      if (cursor.spent_data - ch.returned_data > bound)
        note($sformatf("channel %0d write-data credits %0d outstanding beyond limit %0d", c,
                       cursor.spent_data - ch.returned_data, bound));
    endfunction

    function void record_latency(request_t request, realtime launch);
      int cycles;
      real span;
      span = (launch - request.ingress_time) / core_period;
      cycles = int'(span);
      if (real'(cycles) < span - 0.001)
        cycles++;
      latency_count++;
      latency_sum += cycles;
      if (cycles > latency_max)
        latency_max = cycles;
      latency_samples.push_back(cycles);
    endfunction

    function bit may_be_lost(channel_model ch, cursor_t cursor, int request_index);
      return ch.requests[request_index].ingress_time < cursor.resync_time - 0.001;
    endfunction

    // a request that the stream after a link reset passes over is lost
    function void skip(channel_model ch, cursor_t cursor, int request_index, int c);
      if (!may_be_lost(ch, cursor, request_index))
        note($sformatf("channel %0d %s %0d transferred %0.3f ns after the transmit reset was lost", c,
                       ch.requests[request_index].is_write ? "write" : "read", request_index,
                       ch.requests[request_index].ingress_time - tx_reset_time));
      else if (local_commit)
        note_lost(ch.requests[request_index]);
    endfunction

    function int read_slot(channel_model ch, inout cursor_t cursor, int c, bit [127:0] content, bit two,
                           realtime launch);
      int first;
      int count;
      int request_index;
      count = two ? 2 : 1;
      if (!two && content[127:64] != 0)
        note($sformatf("channel %0d single read slot with nonzero upper half %h", c, content[127:64]));
      first = cursor.next_read;
      if (cursor.resync_read) begin
        first = -1;
        for (int j = cursor.next_read; j < ch.reads.size(); j++)
          if (sent_command(ch.requests[ch.reads[j]].cmd) == content[63:0]) begin
            first = j;
            break;
          end
        if (first < 0) begin
          note($sformatf("channel %0d read slot %h after a link reset names no pending read", c, content[63:0]));
          return 0;
        end
        for (int j = cursor.next_read; j < first; j++)
          skip(ch, cursor, ch.reads[j], c);
        cursor.lost += first - cursor.next_read;
        cursor.next_read = first;
        cursor.resync_read = 0;
      end
      for (int i = 0; i < count; i++) begin
        if (cursor.next_read >= ch.reads.size()) begin
          note($sformatf("channel %0d read slot carries %0d reads but only %0d are pending", c, count, i));
          return 0;
        end
        request_index = ch.reads[cursor.next_read];
        if (content[64 * i +: 64] != sent_command(ch.requests[request_index].cmd)) begin
          note($sformatf("channel %0d read slot half %0d is %h, expected read %0d %h", c, i, content[64 * i +: 64],
                         request_index, sent_command(ch.requests[request_index].cmd)));
          return 0;
        end
        void'(rule_read_clear(ch, cursor, request_index, c));
        if (local_commit) begin
          ch.requests[request_index].delivered = 1;
          delivered_reads++;
          if (ch.requests[request_index].timed)
            record_latency(ch.requests[request_index], launch);
        end
        cursor.next_read++;
      end
      cursor.spent_read += count;
      return 1;
    endfunction

    function int write_slot(channel_model ch, inout cursor_t cursor, int c, bit [127:0] content);
      int index;
      int request_index;
      if (cursor.write_open) begin
        note($sformatf("channel %0d write command before the data of write %0d is complete", c,
                       ch.writes[cursor.next_write]));
        return 0;
      end
      index = cursor.next_write;
      if (cursor.resync_write) begin
        index = -1;
        for (int j = cursor.next_write; j < ch.writes.size(); j++)
          if (sent_command(ch.requests[ch.writes[j]].cmd) == content[63:0]) begin
            index = j;
            break;
          end
        if (index < 0) begin
          note($sformatf("channel %0d write command %h after a link reset names no pending write", c, content[63:0]));
          return 0;
        end
        if (index < cursor.first_write_floor)
          note($sformatf("channel %0d write %0d sent again after a younger same-address read passed it", c,
                         ch.writes[index]));
        for (int j = cursor.next_write; j < index; j++)
          skip(ch, cursor, ch.writes[j], c);
        cursor.lost += index - cursor.next_write;
        cursor.next_write = index;
        cursor.resync_write = 0;
      end
      if (index >= ch.writes.size()) begin
        note($sformatf("channel %0d write command %h with no pending write", c, content[63:0]));
        return 0;
      end
      request_index = ch.writes[index];
      if (content[63:0] != sent_command(ch.requests[request_index].cmd)) begin
        note($sformatf("channel %0d write command %h, expected write %0d %h", c, content[63:0], request_index,
                       sent_command(ch.requests[request_index].cmd)));
        return 0;
      end
      if (content[127:64] != 64'(ch.requests[request_index].mask))
        note($sformatf("channel %0d write %0d mask %h, expected %h", c, request_index, content[127:64],
                       64'(ch.requests[request_index].mask)));
      if (cursor.next_read < ch.reads.size() && ch.reads[cursor.next_read] < request_index) begin
        if (cursor.resync_read) begin
          while (cursor.next_read < ch.reads.size() && ch.reads[cursor.next_read] < request_index) begin
            skip(ch, cursor, ch.reads[cursor.next_read], c);
            cursor.lost++;
            cursor.next_read++;
          end
        end else begin
          note($sformatf("channel %0d write %0d command placed before the slot of older read %0d", c, request_index,
                         ch.reads[cursor.next_read]));
        end
      end
      cursor.write_open = 1;
      cursor.data_seen = 0;
      cursor.spent_write += 1;
      cursor.spent_data += 4;
      return 1;
    endfunction

    function int data_slot(channel_model ch, inout cursor_t cursor, int c, bit [127:0] content);
      int request_index;
      if (!cursor.write_open) begin
        note($sformatf("channel %0d data slot %h with no open write", c, content));
        return 0;
      end
      request_index = ch.writes[cursor.next_write];
      if (content != ch.requests[request_index].data[cursor.data_seen]) begin
        note($sformatf("channel %0d write %0d data slot %0d is %h, expected %h", c, request_index, cursor.data_seen,
                       content, ch.requests[request_index].data[cursor.data_seen]));
        return 0;
      end
      cursor.data_seen++;
      if (cursor.data_seen == 4) begin
        cursor.write_open = 0;
        cursor.data_seen = 0;
        if (local_commit) begin
          ch.requests[request_index].delivered = 1;
          delivered_writes++;
        end
        cursor.next_write++;
      end
      return 1;
    endfunction

    // checks one whole flit, given its beats in transmit order; returns the number of faults
    bit trace_flits = 0;

    function int check_flit(bit [3:0][511:0] beat, realtime beat_time[4], bit commit);
      epoch_model epoch;
      cursor_t cursor[CHANNELS];
      bit [15:0][127:0] slot;
      bit [127:0] header;
      bit seen_empty;
      int filled;
      int kind;
      int c;
      bit two;
      bit [3:0] header_channels;
      bit ok;

      local_errors = 0;
      local_commit = commit;
      for (int s = 0; s < 16; s++)
        slot[s] = beat[s / 4][128 * (s % 4) +: 128];
      header = slot[0];
      if (trace_flits && commit)
        $display("%0.3f flit start %0.3f header %h", $realtime, beat_time[0], header);

      // flits ahead of the mark that follows a core reset belong to the emptied epoch
      if (previous_valid) begin
        epoch = previous;
        if (beat_time[0] - core_reset_fall > OLD_FLIT_PERIODS * (core_period + tx_period) + 0.01)
          note($sformatf("flit started %0.3f ns after a core reset was asserted: too late for an old flit, and no %s",
                         beat_time[0] - core_reset_fall, "link reset mark came before it"));
        if (commit) begin
          old_flits++;
          if (beat_time[0] - core_reset_fall > old_flit_latest)
            old_flit_latest = beat_time[0] - core_reset_fall;
        end
      end else begin
        epoch = current;
        if (link_reset_active && beat_time[0] > link_reset_time)
          note("flit started during a link reset, before credit_idle was raised");
      end

      foreach (cursor[i])
        cursor[i] = epoch.channel[i].cursor;

      if (header[127:83] != 0)
        note($sformatf("header bits 127:83 not zero: %h", header[127:83]));
      if (int'(header[82:75]) != epoch.flit_sequence)
        note($sformatf("flit flit_sequence %0d, expected %0d", header[82:75], epoch.flit_sequence));

      seen_empty = 0;
      filled = 0;
      header_channels = 0;
      for (int p = 1; p < 16; p++) begin
        kind = int'(header[4 * p - 4 +: 2]);
        c = int'(header[4 * p - 2 +: 2]);
        two = header[59 + p];
        if (kind == TYPE_EMPTY) begin
          if (c != 0 || two)
            note($sformatf("empty slot %0d with channel %0d two-read %0d", p, c, two));
          if (slot[p] != 0)
            note($sformatf("empty slot %0d not zero: %h", p, slot[p]));
          seen_empty = 1;
          continue;
        end
        if (seen_empty)
          note($sformatf("payload slot %0d after an empty slot", p));
        filled++;
        if (p < 4)
          header_channels[c] = 1;
        if (two && kind != TYPE_READ)
          note($sformatf("slot %0d of type %0d has the two-read bit", p, kind));
        case (kind)
          TYPE_READ: ok = read_slot(epoch.channel[c], cursor[c], c, slot[p], two, beat_time[p / 4]) != 0;
          TYPE_WRITE: ok = write_slot(epoch.channel[c], cursor[c], c, slot[p]) != 0;
          default: ok = data_slot(epoch.channel[c], cursor[c], c, slot[p]) != 0;
        endcase
        if (ok && kind != TYPE_DATA)
          check_credit(epoch.channel[c], cursor[c], c, beat_time[0]);
        if (commit)
          slot_trace[c].push_back(kind);
      end
      if (filled == 0)
        note("flit with no payload slot");

      if (commit) begin
        foreach (cursor[i])
          epoch.channel[i].cursor = cursor[i];
        epoch.flit_sequence = (int'(header[82:75]) + 1) % 256;
        flits++;
        flit_start.push_back(beat_time[0]);
        payload_slots += filled;
        if (filled == 15)
          full_flits++;
        if (window_open) begin
          window_flits++;
          if (filled == 15)
            window_full_flits++;
        end
        check_fairness(epoch, header_channels, filled == 15);
        credit_received(epoch, slot, header);
      end
      local_commit = 1;
    endfunction

    // many requests waiting and credit to spare: the channel always has a slot to place
    function bit channel_busy(epoch_model epoch, int c);
      return epoch.channel[c].undelivered() >= fairness_pending &&
             epoch.channel[c].outstanding_data() + 16 <= int'(limit[c][23:16]) &&
             epoch.channel[c].outstanding_write() + 4 <= int'(limit[c][15:8]) &&
             epoch.channel[c].outstanding_read() + 4 <= int'(limit[c][7:0]);
    endfunction

    // a channel with a slot to place is never left out of two header beats in a row, and no flit closes early
    function void check_fairness(epoch_model epoch, bit [3:0] channels, bit full);
      if (fairness_check && !full)
        for (int c = 0; c < CHANNELS; c++)
          if (channel_busy(epoch, c)) begin
            fail($sformatf("flit closed early while channel %0d had %0d requests waiting and credit", c,
                           epoch.channel[c].undelivered()));
            break;
          end
      if (!fairness_check || !full) begin
        header_previous_valid = 0;
        return;
      end
      if (header_previous_valid)
        for (int c = 0; c < CHANNELS; c++)
          if (!channels[c] && !header_previous[c] && channel_busy(epoch, c))
            fail($sformatf("channel %0d left out of two header beats in a row with %0d requests waiting", c,
                           epoch.channel[c].undelivered()));
      header_previous = channels;
      header_previous_valid = 1;
    endfunction

    // the far end holds what it received and returns it after a delay
    function void credit_received(epoch_model epoch, bit [15:0][127:0] slot, bit [127:0] header);
      credit_due_t entry[CHANNELS];
      int kind;
      int c;
      if (epoch != current)
        return;
      foreach (entry[i]) begin
        entry[i].reads = 0;
        entry[i].writes = 0;
        entry[i].data = 0;
        entry[i].ready_time = $realtime + core_period * random.range(return_delay_low, return_delay_high);
      end
      for (int p = 1; p < 16; p++) begin
        kind = int'(header[4 * p - 4 +: 2]);
        c = int'(header[4 * p - 2 +: 2]);
        if (kind == TYPE_READ)
          entry[c].reads += header[59 + p] ? 2 : 1;
        else if (kind == TYPE_WRITE) begin
          entry[c].writes += 1;
          entry[c].data += 4;
        end
      end
      foreach (entry[i])
        if (entry[i].reads + entry[i].writes > 0)
          current.channel[i].due.push_back(entry[i]);
    endfunction

    // after the drain: every request delivered once or counted lost
    function int expected_lost(int c);
      channel_model ch;
      int lost;
      ch = current.channel[c];
      lost = ch.cursor.lost;
      for (int j = ch.cursor.next_read; j < ch.reads.size(); j++)
        if (ch.cursor.resync_read && may_be_lost(ch, ch.cursor, ch.reads[j])) begin
          note_lost(ch.requests[ch.reads[j]]);
          lost++;
        end
      for (int j = ch.cursor.next_write; j < ch.writes.size(); j++)
        if (ch.cursor.resync_write && may_be_lost(ch, ch.cursor, ch.writes[j])) begin
          note_lost(ch.requests[ch.writes[j]]);
          lost++;
        end
      return lost;
    endfunction

    // requests that can still arrive; those that a reset may have lost are not counted
    function int awaited_total();
      int total;
      channel_model ch;
      total = 0;
      foreach (current.channel[c]) begin
        ch = current.channel[c];
        for (int j = ch.cursor.next_read; j < ch.reads.size(); j++)
          if (!(ch.cursor.resync_read && may_be_lost(ch, ch.cursor, ch.reads[j])))
            total++;
        for (int j = ch.cursor.next_write; j < ch.writes.size(); j++)
          if (!(ch.cursor.resync_write && may_be_lost(ch, ch.cursor, ch.writes[j])))
            total++;
      end
      return total;
    endfunction

    function void check_drained();
      channel_model ch;
      foreach (current.channel[c]) begin
        ch = current.channel[c];
        for (int j = ch.cursor.next_read; j < ch.reads.size(); j++)
          if (!(ch.cursor.resync_read && may_be_lost(ch, ch.cursor, ch.reads[j])))
            fail($sformatf("channel %0d read %0d (%h) never delivered", c, ch.reads[j],
                           ch.requests[ch.reads[j]].cmd));
        for (int j = ch.cursor.next_write; j < ch.writes.size(); j++)
          if (!(ch.cursor.resync_write && may_be_lost(ch, ch.cursor, ch.writes[j])))
            fail($sformatf("channel %0d write %0d (%h) never delivered", c, ch.writes[j],
                           ch.requests[ch.writes[j]].cmd));
        if (ch.cursor.write_open)
          fail($sformatf("channel %0d write %0d left with %0d data slots", c, ch.writes[ch.cursor.next_write],
                         ch.cursor.data_seen));
      end
    endfunction

    function bit [63:0] count_value(int c, int lost);
      return {32'd0, 8'(framing[c]), 8'(dropped[c]), 16'(lost)};
    endfunction

    function bit [63:0] outstanding_value(int c);
      channel_model ch;
      ch = current.channel[c];
      return {40'd0, 8'(ch.outstanding_data()), 8'(ch.outstanding_write()), 8'(ch.outstanding_read())};
    endfunction
  endclass

  rqp_model model;

endpackage
