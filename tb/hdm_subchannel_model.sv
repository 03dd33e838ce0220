// DDR5 subchannel controller model

package hdm_subchannel_model_pkg;

  import hdm_reference_model_pkg::*;

  class hdm_completion;
    int due;
    int sampled;
    bit [23:0] word;
    hdm_expect_req request;
  endclass

  class hdm_subchannel_model;
    int index;
    int read_latency;
    int write_latency;
    int stall_percent;
    bit hold_ready_low;
    bit noisy_reserved;
    bit hold_writes;
    bit exact_writes;
    int extra_latency[int];

    hdm_completion queue[$];
    hdm_completion presenting;
    hdm_expect_req waiting_data[int];
    int request_cycle[int];
    int data_cycle[int];
    bit [23:0] pending_word[int];
    hdm_completion parked[int];
    int errors;
    int taken_reads;
    int taken_writes;
    int exact_checked;

    function new(int index);
      this.index = index;
      read_latency = 24;
      write_latency = 30;
      stall_percent = 0;
      hold_ready_low = 0;
      hold_writes = 0;
      exact_writes = 0;
      noisy_reserved = 1;
      errors = 0;
      reset();
    endfunction

    // Core reset also empties the controller's queues
    function void reset();
      queue.delete();
      presenting = null;
      waiting_data.delete();
      request_cycle.delete();
      data_cycle.delete();
      pending_word.delete();
      parked.delete();
      extra_latency.delete();
      taken_reads = 0;
      taken_writes = 0;
      exact_checked = 0;
    endfunction

    function bit idle();
      return queue.size() == 0 && presenting == null && waiting_data.size() == 0 && data_cycle.size() == 0 && parked.size() == 0;
    endfunction

    function void schedule(int due, bit [23:0] word, hdm_expect_req request, int sampled = -1);
      hdm_completion completion;
      completion = new();
      completion.due = due;
      completion.sampled = sampled;
      completion.word = word;
      completion.request = request;
      queue.push_back(completion);
    endfunction

    // Write completion, kept back by wtag while hold_writes is set
    function void schedule_write(int due, bit [23:0] word, hdm_expect_req request, int sampled);
      hdm_completion completion;
      if (!hold_writes) begin
        schedule(due, word, request, sampled);
        return;
      end
      completion = new();
      completion.due = due;
      completion.sampled = sampled;
      completion.word = word;
      completion.request = request;
      parked[int'(word[6:1])] = completion;
    endfunction

    // Present a kept-back write completion from now on
    function void release_write(int wtag, int now);
      if (!parked.exists(wtag)) return;
      parked[wtag].due = now;
      queue.push_back(parked[wtag]);
      parked.delete(wtag);
    endfunction

    function void release_all(int now);
      foreach (parked[wtag]) begin
        parked[wtag].due = now;
        queue.push_back(parked[wtag]);
      end
      parked.delete();
    endfunction

    function bit [23:0] noise();
      bit [23:0] word;
      word = noisy_reserved ? 24'($urandom) : 24'h0;
      word[0] = 0;
      return word;
    endfunction

    function void take_request(bit [71:0] word, hdm_expect_req request, int now);
      bit [23:0] completion;
      int wtag;
      int latency;
      completion = noise();
      if (!word[0]) begin
        taken_reads++;
        latency = read_latency;
        if (extra_latency.exists(int'(word[51:36]))) latency += extra_latency[int'(word[51:36])];
        completion[8] = word[63];
        schedule(now + latency, completion, request, now);
        return;
      end
      taken_writes++;
      wtag = int'(word[61:56]);
      completion[0] = 1;
      completion[6:1] = word[61:56];
      completion[7] = word[62];
      if (waiting_data.exists(wtag) || request_cycle.exists(wtag)) begin
        $display("BENCH ERROR cycle %0d: mem%0d write tag %0d taken twice", now, index, wtag);
        errors++;
      end
      if (data_cycle.exists(wtag)) begin
        schedule_write(max(now + write_latency, data_cycle[wtag] + 1), completion, request, now);
        data_cycle.delete(wtag);
      end else begin
        waiting_data[wtag] = request;
        request_cycle[wtag] = now;
        pending_word[wtag] = completion;
      end
    endfunction

    function int max(int a, int b);
      return a > b ? a : b;
    endfunction

    function void take_data(int wtag, int now);
      if (waiting_data.exists(wtag)) begin
        schedule_write(max(request_cycle[wtag] + write_latency, now + 1), pending_word[wtag], waiting_data[wtag], request_cycle[wtag]);
        waiting_data.delete(wtag);
        request_cycle.delete(wtag);
        pending_word.delete(wtag);
      end else if (data_cycle.exists(wtag)) begin
        $display("BENCH ERROR cycle %0d: write data for mem%0d tag %0d arrives twice", now, index, wtag);
        errors++;
      end else begin
        data_cycle[wtag] = now;
      end
    endfunction

    // Completion that no request asked for, presented next
    function void inject(bit [23:0] word, int now);
      hdm_completion completion;
      completion = new();
      completion.due = now;
      completion.sampled = -1;
      completion.word = word;
      completion.request = null;
      queue.push_front(completion);
    endfunction

    // The block took the presented completion
    function hdm_completion taken();
      hdm_completion completion;
      completion = presenting;
      presenting = null;
      return completion;
    endfunction

    // Check write completion latency while exact_writes is set
    function void check_write_latency(int now);
      if (!exact_writes || !presenting.word[0] || presenting.sampled < 0) return;
      exact_checked++;
      if (now - presenting.sampled == write_latency) return;
      $display("BENCH ERROR cycle %0d: mem%0d write tag %0d completion presented %0d cycles after its request, not %0d",
        now, index, presenting.word[6:1], now - presenting.sampled, write_latency);
      errors++;
    endfunction

    // Drive for the next cycle
    function void next(int now, output bit valid, output bit [23:0] word, output bit ready);
      int pick;
      if (presenting == null) begin
        pick = -1;
        foreach (queue[i])
          if (queue[i].due <= now && (pick < 0 || queue[i].due < queue[pick].due)) pick = i;
        if (pick >= 0) begin
          presenting = queue[pick];
          queue.delete(pick);
          check_write_latency(now);
        end
      end
      valid = presenting != null;
      word = noise();
      if (valid) word = presenting.word;
      ready = !hold_ready_low && ($urandom_range(99) >= stall_percent);
    endfunction
  endclass

endpackage
