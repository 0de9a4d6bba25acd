// Usage rollup reference model

`timescale 1ns/1ps

package ure_ref_model;

  localparam int LEVEL_FLOW = 0;
  localparam int LEVEL_RATING_GROUP = 1;
  localparam int LEVEL_SESSION = 2;
  localparam int LEVEL_SLICE = 3;

  localparam int EVENT_READ = 0;
  localparam int EVENT_CLEAR = 1;
  localparam int EVENT_THRESHOLD = 2;

  localparam logic [47:0] BYTES_MAX = '1;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // The search gives up after this many states, and an undecided entry fails.
  localparam int SEARCH_LIMIT = 400000;

  function automatic string level_name(int level);
    case (level)
      LEVEL_FLOW: return "flow";
      LEVEL_RATING_GROUP: return "rating group";
      LEVEL_SESSION: return "session";
      default: return "slice";
    endcase
  endfunction

  typedef bit [544:0] state_key_t;

  // One descriptor and what became of it
  class Descriptor;
    int stream;
    int number;
    int tag;
    int length;
    int slice;
    int session;
    int rating_group;
    int flow;
    bit accepted;
    bit answered;
    bit discarded;
    bit forwarded;
    bit session_over;
    bit slice_over;
    int gap;
    longint accept_ps;
    longint accept_cycle;
    longint verdict_ps;
    longint verdict_cycle;

    function new(int stream, int number, int flow, int rating_group, int session, int slice, int length);
      this.stream = stream;
      this.number = number;
      this.tag = number % 8192;
      this.flow = flow;
      this.rating_group = rating_group;
      this.session = session;
      this.slice = slice;
      this.length = length;
      accepted = 0;
      answered = 0;
      discarded = 0;
      forwarded = 0;
      session_over = 0;
      slice_over = 0;
      gap = 0;
      accept_ps = 0;
      accept_cycle = 0;
      verdict_ps = NEVER;
      verdict_cycle = 0;
    endfunction

    function logic [63:0] data();
      logic [63:0] word;
      word[15:0] = length[15:0];
      word[25:16] = slice[9:0];
      word[33:26] = session[7:0];
      word[41:34] = rating_group[7:0];
      word[50:42] = flow[8:0];
      word[63:51] = tag[12:0];
      return word;
    endfunction

    function string describe();
      return $sformatf("stream %0d descriptor %0d (tag %0d, accepted cycle %0d, verdict cycle %0d, length %0d)",
                       stream, number, tag, accept_cycle, verdict_cycle, length);
    endfunction
  endclass

  // One AHB operation on an entry, done by the core somewhere in its window
  class AhbEvent;
    int kind;
    logic [127:0] value;
    logic [127:0] mask;
    logic [47:0] threshold;
    longint start_ps;
    longint end_ps;
    bit drains;
    bit optional;
    string label;

    function new(int kind, longint start_ps, longint end_ps, string label);
      this.kind = kind;
      this.start_ps = start_ps;
      this.end_ps = end_ps;
      this.label = label;
      value = '0;
      mask = '0;
      threshold = '0;
      drains = 0;
      optional = 0;
    endfunction
  endclass

  // Search state over the merged order of one entry
  class Node;
    int position[5];
    int choices[6];
    int choice_count;
    int next_choice;
    logic [47:0] bytes;
    logic [31:0] packets;
    logic [47:0] top;
    bit stamped;
    longint stamp_low;
    longint stamp_high;
    longint base_low;
    longint base_high;

    function Node copy();
      Node other;
      other = new;
      other.position = position;
      other.bytes = bytes;
      other.packets = packets;
      other.top = top;
      other.stamped = stamped;
      other.stamp_low = stamp_low;
      other.stamp_high = stamp_high;
      other.base_low = base_low;
      other.base_high = base_high;
      other.choice_count = -1;
      other.next_choice = 0;
      return other;
    endfunction

    function state_key_t key();
      return {position[0], position[1], position[2], position[3], position[4],
              bytes, packets, top, stamped, stamp_low, stamp_high, base_low, base_high};
    endfunction
  endclass

  // One counter entry with everything that touched it since the last core reset
  class Entry;
    int level;
    int stream;
    int index;
    Descriptor items[4][$];
    AhbEvent events[$];
    logic [47:0] start_bytes;
    logic [31:0] start_packets;
    string failure;

    function new(int level, int stream, int index);
      this.level = level;
      this.stream = stream;
      this.index = index;
      start_bytes = '0;
      start_packets = '0;
      failure = "";
    endfunction

    // SRAM address of the entry, which a preload names
    function int address();
      if (level == LEVEL_SLICE)
        return index >> 2;
      return index % 256;
    endfunction

    function string name();
      if (level == LEVEL_SLICE)
        return $sformatf("slice %0d", index);
      return $sformatf("stream %0d %s %0d", stream, level_name(level), index);
    endfunction

    function bit gated();
      return level == LEVEL_SESSION || level == LEVEL_SLICE;
    endfunction

    // Decide whether a descriptor changes or tests this entry at all
    function bit touches(Descriptor item);
      if (!item.answered || item.discarded)
        return 0;
      if (level == LEVEL_SLICE)
        return !item.session_over;
      if (level == LEVEL_SESSION)
        return 1;
      return item.forwarded;
    endfunction

    function longint item_start(int lane, int position);
      if (lane < 4)
        return items[lane][position].accept_ps;
      return events[position].start_ps;
    endfunction

    function longint item_end(int lane, int position);
      if (lane < 4) begin
        if (items[lane][position].discarded || !items[lane][position].answered)
          return NEVER;
        return items[lane][position].verdict_ps;
      end
      return events[position].end_ps;
    endfunction

    function int lane_size(int lane);
      if (lane < 4)
        return items[lane].size();
      return events.size();
    endfunction

    // Check that a head may go next: nothing still waiting must have finished before it started
    function bit allowed(Node node, int lane);
      longint start;
      if (node.position[lane] >= lane_size(lane))
        return 0;
      start = item_start(lane, node.position[lane]);
      for (int other = 0; other < 5; other++) begin
        if (other != lane && node.position[other] < lane_size(other)) begin
          if (item_end(other, node.position[other]) <= start)
            return 0;
        end
      end

      // A partition-level write drains the descriptors accepted before it
      if (lane == 4 && events[node.position[4]].drains) begin
        for (int other = 0; other < 4; other++) begin
          if (node.position[other] < lane_size(other)) begin
            if (items[other][node.position[other]].accept_ps <= start)
              return 0;
          end
        end
      end
      return 1;
    endfunction

    // List the possible next steps, earliest start first
    function void list_choices(Node node);
      longint starts[6];
      node.choice_count = 0;
      for (int lane = 0; lane < 5; lane++) begin
        if (allowed(node, lane)) begin
          node.choices[node.choice_count] = lane;
          starts[node.choice_count] = item_start(lane, node.position[lane]);
          node.choice_count++;
        end
      end
      if (node.position[4] < events.size() && events[node.position[4]].optional) begin
        node.choices[node.choice_count] = 5;
        starts[node.choice_count] = NEVER;
        node.choice_count++;
      end
      for (int i = 1; i < node.choice_count; i++) begin
        for (int j = i; j > 0 && starts[j] < starts[j - 1]; j--) begin
          int lane_swap;
          longint start_swap;
          lane_swap = node.choices[j];
          start_swap = starts[j];
          node.choices[j] = node.choices[j - 1];
          starts[j] = starts[j - 1];
          node.choices[j - 1] = lane_swap;
          starts[j - 1] = start_swap;
        end
      end
    endfunction

    function void count(Node node, Descriptor item);
      logic [48:0] sum;
      sum = {1'b0, node.bytes} + 49'(item.length);
      node.bytes = sum[48] ? BYTES_MAX : sum[47:0];
      node.packets = node.packets + 1;
      if (level == LEVEL_FLOW || level == LEVEL_RATING_GROUP) begin
        node.stamped = 1;
        node.stamp_low = item.accept_cycle;
        node.stamp_high = item.verdict_cycle;
      end
    endfunction

    // Apply one step, or give the reason it cannot happen here
    function bit apply(Node node, int lane, output string reason);
      reason = "";
      if (lane == 5) begin
        node.position[4]++;
        return 1;
      end

      if (lane < 4) begin
        Descriptor item;
        bit over;
        item = items[lane][node.position[lane]];
        node.position[lane]++;
        if (!touches(item))
          return 1;
        over = node.bytes >= node.top;
        if (level == LEVEL_SESSION && over != item.session_over) begin
          reason = $sformatf("%s: %s, session over expected %0d seen %0d (count %0d, threshold %0d)",
                             name(), item.describe(), over, item.session_over, node.bytes, node.top);
          return 0;
        end
        if (level == LEVEL_SLICE && over != item.slice_over) begin
          reason = $sformatf("%s: %s, slice over expected %0d seen %0d (count %0d, threshold %0d)",
                             name(), item.describe(), over, item.slice_over, node.bytes, node.top);
          return 0;
        end
        if (item.forwarded)
          count(node, item);
        return 1;
      end

      begin
        AhbEvent event_item;
        event_item = events[node.position[4]];
        node.position[4]++;
        case (event_item.kind)
          EVENT_CLEAR: begin
            node.bytes = '0;
            node.packets = '0;
          end
          EVENT_THRESHOLD: begin
            node.top = event_item.threshold;
          end
          default: begin
            logic [127:0] state;
            logic [127:0] compare_mask;
            state = {node.top, node.packets, node.bytes};
            compare_mask = event_item.mask;
            if (!gated())
              compare_mask[127:80] = '0;
            if ((state & compare_mask) != (event_item.value & compare_mask)) begin
              reason = $sformatf("%s: %s read bytes %0d packets %0d top %h, expected bytes %0d packets %0d top %h (mask %h)",
                                 name(), event_item.label, event_item.value[47:0], event_item.value[79:48],
                                 event_item.value[127:80], node.bytes, node.packets, node.top, compare_mask);
              return 0;
            end
            if (!gated() && event_item.mask[127:80] != '0) begin
              logic [47:0] stamp_mask;
              logic [47:0] stamp;
              stamp_mask = event_item.mask[127:80];
              stamp = event_item.value[127:80] & stamp_mask;
              if (!node.stamped) begin
                if (stamp != (node.top & stamp_mask)) begin
                  reason = $sformatf("%s: %s read timestamp %0d, expected %0d with no forwarded descriptor",
                                     name(), event_item.label, stamp, node.top & stamp_mask);
                  return 0;
                end
              end else if (stamp_mask == '1) begin
                if (node.stamp_low - longint'(stamp) > node.base_low)
                  node.base_low = node.stamp_low - longint'(stamp);
                if (node.stamp_high - longint'(stamp) < node.base_high)
                  node.base_high = node.stamp_high - longint'(stamp);
                if (node.base_low > node.base_high) begin
                  reason = $sformatf("%s: %s read timestamp %0d, outside the commit window of cycles %0d to %0d",
                                     name(), event_item.label, stamp, node.stamp_low, node.stamp_high);
                  return 0;
                end
              end else begin
                bit found;
                found = 0;
                for (longint value = node.stamp_low - node.base_high; value <= node.stamp_high - node.base_low; value++)
                  if ((48'(value) & stamp_mask) == stamp)
                    found = 1;
                if (!found) begin
                  reason = $sformatf("%s: %s read timestamp bits %h (mask %h), outside the commit window of cycles %0d to %0d",
                                     name(), event_item.label, stamp, stamp_mask, node.stamp_low, node.stamp_high);
                  return 0;
                end
              end
            end
          end
        endcase
        return 1;
      end
    endfunction

    // Search for an order of the entry's own history that explains every outcome
    function bit check(ref longint base_low, ref longint base_high, input logic [47:0] initial_top);
      Node stack[$];
      bit seen[state_key_t];
      Node root;
      int total;
      int expanded;
      int deepest;
      string deepest_reason;

      total = events.size();
      for (int lane = 0; lane < 4; lane++)
        total += items[lane].size();

      root = new;
      for (int lane = 0; lane < 5; lane++)
        root.position[lane] = 0;
      root.bytes = start_bytes;
      root.packets = start_packets;
      root.top = initial_top;
      root.stamped = 0;
      root.stamp_low = 0;
      root.stamp_high = 0;
      root.base_low = base_low;
      root.base_high = base_high;
      root.choice_count = -1;
      root.next_choice = 0;
      stack.push_back(root);

      expanded = 0;
      deepest = -1;
      deepest_reason = "no order fits the time windows";
      while (stack.size() > 0) begin
        Node node;
        int placed;
        bit advanced;
        node = stack[$];
        placed = 0;
        advanced = 0;
        for (int lane = 0; lane < 5; lane++)
          placed += node.position[lane];
        if (placed == total) begin
          base_low = node.base_low;
          base_high = node.base_high;
          return 1;
        end
        if (node.choice_count < 0)
          list_choices(node);

        // Take a forced step in place, because a node with one choice is never returned to
        if (node.choice_count == 1 && !(events.size() > 0 && placed % 64 == 0)) begin
          string reason;
          if (!apply(node, node.choices[0], reason)) begin
            if (placed > deepest) begin
              deepest = placed;
              deepest_reason = reason;
            end
            void'(stack.pop_back());
            continue;
          end
          node.choice_count = -1;
          node.next_choice = 0;
          expanded++;
          if (expanded > SEARCH_LIMIT) begin
            failure = $sformatf("%s: undecided after %0d states (%0d steps)", name(), expanded, total);
            return 0;
          end
          continue;
        end

        while (!advanced && node.next_choice < node.choice_count) begin
          int lane;
          Node child;
          string reason;
          state_key_t state_key;
          lane = node.choices[node.next_choice];
          child = node.copy();
          node.next_choice++;
          if (!apply(child, lane, reason)) begin
            if (placed > deepest) begin
              deepest = placed;
              deepest_reason = reason;
            end
            continue;
          end
          // Key only branch points and every 64th step of a forced run, which still catches paths that meet
          if (node.choice_count > 1 || (events.size() > 0 && placed % 64 == 0)) begin
            state_key = child.key();
            if (seen.exists(state_key))
              continue;
            seen[state_key] = 1;
          end
          expanded++;
          if (expanded > SEARCH_LIMIT) begin
            failure = $sformatf("%s: undecided after %0d states (%0d steps)", name(), expanded, total);
            return 0;
          end
          stack.push_back(child);
          advanced = 1;
        end
        if (!advanced)
          void'(stack.pop_back());
      end
      failure = deepest_reason;
      return 0;
    endfunction
  endclass

  // All entries of one core-reset epoch
  class Model;
    Entry entries[int];
    logic [79:0] preloaded[int];
    longint base_low;
    longint base_high;
    int checked;
    int failed;
    string failures[$];

    function new();
      checked = 0;
      failed = 0;
      restart(0);
    endfunction

    // Start a new epoch at a core reset release
    function void restart(longint release_cycle);
      entries.delete();
      preloaded.delete();
      base_low = release_cycle - 4;
      base_high = release_cycle + 12;
    endfunction

    function int key(int level, int stream, int index);
      if (level == LEVEL_SLICE)
        return (LEVEL_SLICE << 16) | index;
      return (level << 16) | (stream << 12) | index;
    endfunction

    function Entry entry(int level, int stream, int index);
      int id;
      int owner;
      Entry created;
      id = key(level, stream, index);
      owner = level == LEVEL_SLICE ? 0 : stream;
      if (!entries.exists(id)) begin
        created = new(level, owner, index);
        if (preloaded.exists(created.address())) begin
          created.start_bytes = preloaded[created.address()][47:0];
          created.start_packets = preloaded[created.address()][79:48];
        end
        entries[id] = created;
      end
      return entries[id];
    endfunction

    // Take the counts preloaded at one address of every SRAM
    // Every entry at that address, in every partition and bank, starts from
    // them. An entry that the epoch has already used would start from its
    // own history instead, so that is a bench error.
    function void preload(int address, logic [79:0] counts);
      foreach (entries[id])
        if (entries[id].address() == address)
          failures.push_back($sformatf("bench: preload at SRAM address %0d after %s was used", address, entries[id].name()));
      preloaded[address] = counts;
    endfunction

    function void add_descriptor(Descriptor item);
      Entry target;
      target = entry(LEVEL_FLOW, item.stream, item.flow);
      target.items[item.stream].push_back(item);
      target = entry(LEVEL_RATING_GROUP, item.stream, item.rating_group);
      target.items[item.stream].push_back(item);
      target = entry(LEVEL_SESSION, item.stream, item.session);
      target.items[item.stream].push_back(item);
      target = entry(LEVEL_SLICE, item.stream, item.slice);
      target.items[item.stream].push_back(item);
    endfunction

    function void add_event(int level, int stream, int index, AhbEvent item);
      Entry target;
      target = entry(level, stream, index);
      target.events.push_back(item);
    endfunction

    // Narrow the timestamp offset from a status read
    function bit stamp_read(longint stamp, longint first_cycle, longint last_cycle, output string reason);
      reason = "";
      if (first_cycle - stamp > base_low)
        base_low = first_cycle - stamp;
      if (last_cycle - stamp < base_high)
        base_high = last_cycle - stamp;
      if (base_low > base_high) begin
        reason = $sformatf("status timestamp %0d does not fit cycles %0d to %0d", stamp, first_cycle, last_cycle);
        return 0;
      end
      return 1;
    endfunction

    // Check every entry of the epoch and return the number that failed
    function int check_all();
      int failures_now;
      failures_now = 0;
      foreach (entries[id]) begin
        Entry target;
        logic [47:0] initial_top;
        target = entries[id];
        initial_top = target.gated() ? BYTES_MAX : '0;
        checked++;
        if (!target.check(base_low, base_high, initial_top)) begin
          failed++;
          failures_now++;
          failures.push_back(target.failure);
        end
      end
      return failures_now;
    endfunction
  endclass

endpackage
