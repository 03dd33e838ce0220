// Host model with caches

package hdm_host_model_pkg;

  import hdm_reference_model_pkg::*;
  import hdm_link_model_pkg::*;

  function automatic bit [511:0] random_line();
    bit [511:0] data;
    for (int i = 0; i < 16; i++) data[i * 32 +: 32] = $urandom;
    return data;
  endfunction

  class hdm_host_model;
    hdm_link_model link;
    int next_tag;
    int birsp_delay;
    int writeback_delay;

    // Lines that the host holds modified, by HPA line
    bit [511:0] dirty[longint];

    // Lines whose BISnp the test answers itself
    bit manual[longint];

    // BIRsp to send once a write-back's Cmp arrives, by host tag
    bit [31:0] after_writeback[int];

    // What the host has seen, for the test to act on
    bit [31:0] bisnp_answer[longint];
    int bisnp_cycle[longint];
    int ndr_cycle[int];
    int read_done_cycle[int];
    int bisnp_count;
    int writebacks;

    function new(hdm_link_model link);
      this.link = link;
      next_tag = 1;
      birsp_delay = 20;
      writeback_delay = 4;
      reset();
    endfunction

    function void reset();
      dirty.delete();
      manual.delete();
      after_writeback.delete();
      bisnp_answer.delete();
      bisnp_cycle.delete();
      ndr_cycle.delete();
      read_done_cycle.delete();
      bisnp_count = 0;
      writebacks = 0;
    endfunction

    function bit idle();
      return after_writeback.size() == 0;
    endfunction

    function int new_tag();
      int tag;
      tag = next_tag;
      next_tag = (next_tag + 1) & 16'hFFFF;
      return tag;
    endfunction

    function hdm_message request(int opcode, longint hpa, int meta, int ld, string label);
      hdm_message message;
      message = new();
      message.rwd = 0;
      message.header = req_header(opcode, meta, new_tag(), ld, hpa);
      message.data = '0;
      message.mask = '0;
      message.not_before = 0;
      message.label = label;
      return message;
    endfunction

    function hdm_message write(longint hpa, int meta, int ld, bit partial, bit poison, string label);
      hdm_message message;
      message = new();
      message.rwd = 1;
      message.header = rwd_header(partial ? OP_MEMWRPTL : OP_MEMWR, meta, new_tag(), ld, hpa, poison);
      message.data = random_line();
      message.mask = {$urandom, $urandom};
      message.not_before = 0;
      message.label = label;
      return message;
    endfunction

    // Back-invalidate: write a modified line back, then answer
    function void on_bisnp(bit [95:0] word, int now);
      longint line;
      bit [31:0] answer;
      hdm_message writeback;
      line = longint'(word[65:20]);
      answer = birsp_word(0, int'(word[15:4]), int'(word[19:16]));
      bisnp_answer[line] = answer;
      bisnp_cycle[line] = now;
      bisnp_count++;
      if (manual.exists(line)) return;
      if (dirty.exists(line)) begin
        writeback = write(line << 6, 0, int'(word[19:16]), 0, 0, "write-back");
        writeback.data = dirty[line];
        writeback.not_before = now + writeback_delay;
        dirty.delete(line);
        after_writeback[writeback.tag()] = answer;
        writebacks++;
        link.push(writeback);
        return;
      end
      link.push_birsp(answer, now + birsp_delay);
    endfunction

    function void on_ndr(bit [47:0] word, int now);
      int tag;
      tag = int'(word[21:6]);
      ndr_cycle[tag] = now;
      if (word[3:0] == NDR_CMP && after_writeback.exists(tag)) begin
        link.push_birsp(after_writeback[tag], now + 2);
        after_writeback.delete(tag);
      end
    endfunction

    function void answer(longint line, int now);
      link.push_birsp(bisnp_answer[line], now);
      manual.delete(line);
    endfunction
  endclass

endpackage
