// CXL link-layer credit model

package hdm_link_model_pkg;

  import hdm_reference_model_pkg::*;

  localparam int REQ_CREDITS = 8;
  localparam int RWD_CREDITS = 10;
  localparam int BIRSP_CREDITS = 4;

  class hdm_link_model;
    int req_credits;
    int rwd_credits;
    int birsp_credits;
    int req_returned;
    int rwd_returned;
    int birsp_returned;
    int req_sent;
    int rwd_sent;
    int birsp_sent;
    hdm_message req_queue[$];
    hdm_message rwd_queue[$];
    bit [31:0] birsp_queue[$];
    int birsp_due[$];
    bit one_per_cycle;
    bit keep_conflict_credit;
    bit stopped;
    int next_order;

    function new();
      one_per_cycle = 1;
      keep_conflict_credit = 0;
      stopped = 0;
      next_order = 0;
      reset();
    endfunction

    // The link's CXL.mem state goes with the core reset
    function void reset();
      req_credits = 0;
      rwd_credits = 0;
      birsp_credits = 0;
      req_returned = 0;
      rwd_returned = 0;
      birsp_returned = 0;
      req_sent = 0;
      rwd_sent = 0;
      birsp_sent = 0;
      req_queue.delete();
      rwd_queue.delete();
      birsp_queue.delete();
      birsp_due.delete();
    endfunction

    function void push(hdm_message message);
      message.order = next_order++;
      if (message.rwd) rwd_queue.push_back(message);
      else req_queue.push_back(message);
    endfunction

    function void push_birsp(bit [31:0] word, int due);
      birsp_queue.push_back(word);
      birsp_due.push_back(due);
    endfunction

    function bit idle();
      return req_queue.size() == 0 && rwd_queue.size() == 0 && birsp_queue.size() == 0;
    endfunction

    function bit full_credits();
      return req_credits == REQ_CREDITS && rwd_credits == RWD_CREDITS && birsp_credits == BIRSP_CREDITS;
    endfunction

    function void credit(bit req, bit rwd, bit birsp);
      req_credits += req;
      rwd_credits += rwd;
      birsp_credits += birsp;
      req_returned += req;
      rwd_returned += rwd;
      birsp_returned += birsp;
    endfunction

    // Req credits that the head of the Req queue needs
    function int req_credits_needed();
      if (!keep_conflict_credit) return 1;
      if (req_queue[0].kind() == KIND_MEMRD || req_queue[0].kind() == KIND_MEMINV) return 2;
      return 1;
    endfunction

    // Messages to drive now, for the block to sample at the next edge
    function void pick(int now, output hdm_message req, output hdm_message rwd, output bit birsp_valid, output bit [31:0] birsp);
      bit req_ready;
      bit rwd_ready;
      req = null;
      rwd = null;
      req_ready = !stopped && req_queue.size() > 0 && req_credits >= req_credits_needed() && req_queue[0].not_before <= now + 1;
      rwd_ready = !stopped && rwd_credits > 0 && rwd_queue.size() > 0 && rwd_queue[0].not_before <= now + 1;
      if (one_per_cycle && req_ready && rwd_ready) begin
        if (req_queue[0].order < rwd_queue[0].order) rwd_ready = 0;
        else req_ready = 0;
      end
      if (req_ready) begin
        req = req_queue.pop_front();
        req_credits--;
        req_sent++;
      end
      if (rwd_ready) begin
        rwd = rwd_queue.pop_front();
        rwd_credits--;
        rwd_sent++;
      end
      birsp_valid = !stopped && birsp_credits > 0 && birsp_queue.size() > 0 && birsp_due[0] <= now + 1;
      birsp = '0;
      if (birsp_valid) begin
        birsp = birsp_queue.pop_front();
        void'(birsp_due.pop_front());
        birsp_credits--;
        birsp_sent++;
      end
    endfunction
  endclass

endpackage
