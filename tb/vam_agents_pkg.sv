`timescale 1ns/1ps
package vam_agents_pkg;

  import vam_model_pkg::*;

  longint cycle;
  bit failed;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ready or valid pattern

  typedef enum {
    PATTERN_ALWAYS,
    PATTERN_NEVER,
    PATTERN_RANDOM,
    PATTERN_STRETCH
  } pattern_mode_t;

  class ready_pattern;
    pattern_mode_t mode;
    int percent;
    int on_min;
    int on_max;
    int off_min;
    int off_max;
    int remaining;
    bit level;

    function new();
      mode = PATTERN_ALWAYS;
      percent = 100;
      on_min = 1;
      on_max = 1;
      off_min = 1;
      off_max = 1;
      remaining = 0;
      level = 1;
    endfunction

    function void set_always();
      mode = PATTERN_ALWAYS;
    endfunction

    function void set_never();
      mode = PATTERN_NEVER;
    endfunction

    function void set_random(int high_percent);
      mode = PATTERN_RANDOM;
      percent = high_percent;
    endfunction

    function void set_stretch(int high_min, int high_max, int low_min, int low_max);
      mode = PATTERN_STRETCH;
      on_min = high_min;
      on_max = high_max;
      off_min = low_min;
      off_max = low_max;
      remaining = 0;
    endfunction

    function bit next();
      case (mode)
        PATTERN_ALWAYS: level = 1;
        PATTERN_NEVER: level = 0;
        PATTERN_RANDOM: level = chance(percent);
        default: begin
          if (remaining <= 0) begin
            level = !level;
            remaining = level ? random_range(on_min, on_max) : random_range(off_min, off_max);
          end
          remaining--;
        end
      endcase
      return level;
    endfunction
  endclass

  // valid/ready source with a payload

  class source_agent;
    bit [127:0] items[$];
    bit valid;
    bit [127:0] payload;
    ready_pattern offer;
    bit hold;

    function new();
      offer = new();
      valid = 0;
      payload = 0;
      hold = 0;
    endfunction

    function void push(bit [127:0] item);
      items.push_back(item);
    endfunction

    function void clear();
      items.delete();
      valid = 0;
    endfunction

    function int pending();
      return items.size() + (valid ? 1 : 0);
    endfunction

    // returns 1 when the item on offer transfers at this edge
    function bit sample(bit ready);
      if (valid && ready) begin
        valid = 0;
        return 1;
      end
      return 0;
    endfunction

    function void drive();
      bit offered;
      offered = offer.next();
      if (!valid && !hold && items.size() > 0 && offered) begin
        valid = 1;
        payload = items.pop_front();
      end
    endfunction
  endclass

  // axi4-lite master

  class axi_operation;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int order;
    bit [1:0] response;
    bit [31:0] read_data;
    bit done;
    bit lost;
    longint issue_cycle;
    longint data_cycle;
    longint response_offered_cycle;
    longint response_cycle;

    function new(bit write_access, bit [11:0] access_address, bit [31:0] write_data, bit [3:0] write_strobe);
      write = write_access;
      address = access_address;
      data = write_data;
      strobe = write_strobe;
      order = random_range(0, 2);
      response = 0;
      read_data = 0;
      done = 0;
      lost = 0;
      issue_cycle = 0;
      data_cycle = 0;
      response_offered_cycle = 0;
      response_cycle = 0;
    endfunction
  endclass

  class axi_master;
    axi_operation write_queue[$];
    axi_operation read_queue[$];
    axi_operation write_current;
    axi_operation read_current;

    bit awvalid;
    bit [11:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [11:0] araddr;
    bit rready;

    bit address_sent;
    bit data_sent;
    bit read_sent;
    int data_delay;
    ready_pattern response_pattern;
    bit [31:0] filler;

    function new();
      response_pattern = new();
      response_pattern.set_random(70);
      write_current = null;
      read_current = null;
      awvalid = 0;
      awaddr = 0;
      wvalid = 0;
      wdata = 0;
      wstrb = 0;
      bready = 0;
      arvalid = 0;
      araddr = 0;
      rready = 0;
      address_sent = 0;
      data_sent = 0;
      read_sent = 0;
      data_delay = 0;
      filler = 32'h2545_F491;
    endfunction

    function bit idle();
      return write_current == null && read_current == null && write_queue.size() == 0 && read_queue.size() == 0;
    endfunction

    function void submit(axi_operation operation);
      operation.issue_cycle = cycle;
      if (operation.write) begin
        write_queue.push_back(operation);
      end else begin
        read_queue.push_back(operation);
      end
    endfunction

    // every access in flight is lost in an axi reset
    function void reset();
      if (write_current != null) begin
        write_current.lost = 1;
        write_current.done = 1;
      end
      if (read_current != null) begin
        read_current.lost = 1;
        read_current.done = 1;
      end
      foreach (write_queue[i]) begin
        write_queue[i].lost = 1;
        write_queue[i].done = 1;
      end
      foreach (read_queue[i]) begin
        read_queue[i].lost = 1;
        read_queue[i].done = 1;
      end
      write_queue.delete();
      read_queue.delete();
      write_current = null;
      read_current = null;
      awvalid = 0;
      wvalid = 0;
      arvalid = 0;
      bready = 0;
      rready = 0;
      address_sent = 0;
      data_sent = 0;
      read_sent = 0;
    endfunction

    // idle channels carry other values, so that only the payload of a transfer can count. The filler
    // addresses are never word-aligned and have a sequence of their own, so the traffic stays as seeded.
    function void fill_idle_channels();
      filler = filler ^ (filler << 13);
      filler = filler ^ (filler >> 17);
      filler = filler ^ (filler << 5);
      if (!awvalid) begin
        awaddr = {filler[11:2], 2'b10};
      end
      if (!wvalid) begin
        wdata = ~filler;
        wstrb = filler[15:12];
      end
      if (!arvalid) begin
        araddr = {filler[23:14], 2'b01};
      end
    endfunction

    function void drive(bit in_reset);
      if (in_reset) begin
        awvalid = 0;
        wvalid = 0;
        arvalid = 0;
        bready = 0;
        rready = 0;
        fill_idle_channels();
        return;
      end

      if (write_current == null && write_queue.size() > 0) begin
        write_current = write_queue.pop_front();
        address_sent = 0;
        data_sent = 0;
        data_delay = write_current.order == 0 ? 0 : random_range(1, 3);
      end
      if (write_current != null) begin
        if (!address_sent && !awvalid && (write_current.order != 2 || data_sent || data_delay == 0)) begin
          awvalid = 1;
          awaddr = write_current.address;
        end
        if (!data_sent && !wvalid && (write_current.order != 1 || address_sent || data_delay == 0)) begin
          wvalid = 1;
          wdata = write_current.data;
          wstrb = write_current.strobe;
        end
        if (data_delay > 0) begin
          data_delay--;
        end
      end
      bready = response_pattern.next();

      if (read_current == null && read_queue.size() > 0) begin
        read_current = read_queue.pop_front();
        read_sent = 0;
      end
      if (read_current != null && !read_sent && !arvalid) begin
        arvalid = 1;
        araddr = read_current.address;
      end
      rready = response_pattern.next();
      fill_idle_channels();
    endfunction
  endclass

  // map-paging block

  typedef struct {
    bit [1:0] kind;
    bit [7:0] tag;
    location_t old_location;
    location_t new_location;
    longint due;
    int order;
  } release_t;

  class paging_model;
    vam_dram_map dram;
    release_t waiting[$];
    ready_pattern miss_pattern;
    ready_pattern writeback_pattern;
    int delay_min;
    int delay_max;
    bit hold;
    bit reverse;
    int window;
    int arrivals;

    bit rls_valid;
    release_t rls_current;

    function new();
      dram = new();
      miss_pattern = new();
      writeback_pattern = new();
      delay_min = 1;
      delay_max = 8;
      hold = 0;
      reverse = 0;
      window = 0;
      arrivals = 0;
      rls_valid = 0;
    endfunction

    function void reset();
      waiting.delete();
      rls_valid = 0;
    endfunction

    function int outstanding();
      return waiting.size() + (rls_valid ? 1 : 0);
    endfunction

    function void accept_miss(bit kind, bit [31:0] lba, location_t old_location, location_t new_location,
                              bit [7:0] tag);
      release_t answer;
      location_t location;
      answer.tag = tag;
      answer.due = cycle + random_range(delay_min, delay_max);
      answer.order = arrivals++;
      if (kind == 0) begin
        if (dram.lookup(lba, location)) begin
          answer.kind = RLS_MAPPED;
          answer.old_location = location;
        end else begin
          answer.kind = RLS_UNMAPPED;
          answer.old_location = 26'($urandom);
        end
        answer.new_location = 26'($urandom);
      end else begin
        answer.kind = dram.relocate(lba, old_location, new_location) ? RLS_RELOCATED : RLS_DROPPED;
        answer.old_location = old_location;
        answer.new_location = new_location;
      end
      waiting.push_back(answer);
    endfunction

    function void accept_writeback(bit [31:0] lba, location_t location);
      dram.write(lba, location);
    endfunction

    function bit sample(bit ready);
      if (rls_valid && ready) begin
        rls_valid = 0;
        return 1;
      end
      return 0;
    endfunction

    // with a window, only the oldest answers are candidates, which keeps a backlog of many thousands
    // draining at one release a cycle without a search of the whole backlog each cycle
    function void drive();
      int chosen;
      int candidates[$];
      int searched;
      if (rls_valid || hold || waiting.size() == 0) begin
        return;
      end
      searched = waiting.size();
      if (window > 0 && window < searched) begin
        searched = window;
      end
      if (reverse) begin
        chosen = 0;
        foreach (waiting[i]) begin
          if (waiting[i].order > waiting[chosen].order) begin
            chosen = i;
          end
        end
      end else begin
        for (int i = 0; i < searched; i++) begin
          if (waiting[i].due <= cycle) begin
            candidates.push_back(i);
          end
        end
        if (candidates.size() == 0) begin
          return;
        end
        chosen = candidates[random_range(0, candidates.size() - 1)];
      end
      rls_current = waiting[chosen];
      waiting.delete(chosen);
      rls_valid = 1;
    endfunction
  endclass

  // free-space manager

  class segment_supply;
    int pool[$];
    int next_fresh;
    bit fresh;
    bit valid;
    int segment;
    ready_pattern offer;

    function new();
      next_fresh = 16;
      fresh = 1;
      valid = 0;
      segment = 0;
      offer = new();
    endfunction

    function int take_fresh();
      return next_fresh++;
    endfunction

    function bit sample(bit ready);
      if (valid && ready) begin
        valid = 0;
        return 1;
      end
      return 0;
    endfunction

    function void drive();
      bit offered;
      offered = offer.next();
      if (valid || !offered) begin
        return;
      end
      if (pool.size() > 0) begin
        segment = pool.pop_front();
        valid = 1;
      end else if (fresh) begin
        segment = take_fresh();
        valid = 1;
      end
    endfunction
  endclass

endpackage
