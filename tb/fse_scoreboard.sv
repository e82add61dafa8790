// ----------------------------------------------------------------------------
// fse_scoreboard.sv  Scoreboard of drained vectors against the model
// ----------------------------------------------------------------------------

package fse_scoreboard;

  import fse_model::*;

  class flow_board;

    // Exact mode: every flow is bound to one port, so each drained vector
    // holds a known prefix of the flow's outstanding records. Otherwise
    // only counts and byte sums are conserved.
    bit         exact;
    bit [29:0]  timeout;
    string      name;

    record_t    pending[4096][$];
    longint     out_records[4096];
    longint     out_bytes[4096];
    int         out_eof[4096];

    int         errors;
    longint     records_sent;
    longint     bytes_sent;
    longint     vectors_seen;
    longint     records_drained;
    longint     bytes_drained;
    longint     reasons[4];
    int         timeouts_of[4096];
    int         flushes_of[4096];

    // A byte count written into a flow's SRAM word by the bench, taken
    // into the replay ahead of the outstanding record of that index
    bit [39:0]  forced_bytes[int];
    int         forced_index[int];

    function new(string board_name);
      name    = board_name;
      exact   = 1'b1;
      timeout = 30'd100_000_000;
      errors  = 0;
      clear();
    endfunction

    function void fail(string text);
      errors++;
      $error("%s: %s", name, text);
    endfunction

    // Core reset: every flow and record in flight is lost
    function void clear();
      for (int f = 0; f < 4096; f++) begin
        pending[f].delete();
        out_records[f] = 0;
        out_bytes[f]   = 0;
        out_eof[f]     = 0;
        timeouts_of[f] = 0;
        flushes_of[f]  = 0;
      end
      forced_bytes.delete();
      forced_index.delete();
    endfunction

    function void force_bytes(int flow, int index, bit [39:0] bytes);
      forced_bytes[flow] = bytes;
      forced_index[flow] = index;
    endfunction

    function void sent(record_t r);
      records_sent++;
      bytes_sent += r.len;
      out_records[r.flow]++;
      out_bytes[r.flow] += r.len;
      if (r.eof)
        out_eof[r.flow]++;
      if (exact)
        pending[r.flow].push_back(r);
    endfunction

    function longint outstanding();
      longint total;
      total = 0;
      for (int f = 0; f < 4096; f++)
        total += out_records[f];
      return total;
    endfunction

    function longint outstanding_of(int flow);
      return out_records[flow];
    endfunction

    // --------------------------------------------------------------------------
    // One drained vector
    // --------------------------------------------------------------------------

    // now is the sweep's time when now_exact is set, else an upper bound of
    // the top's now at the moment the vector is seen
    function void vector(bit [383:0] bits, bit now_known, bit [31:0] now,
                         bit now_exact, bit flush_seen, longint cycle);
      vector_t    v;
      vector_t    expected;
      flow_word_t word;
      int         count;
      int         eof_index;
      string      text;
      bit [31:0]  age;

      v = vector_t'(bits);
      vectors_seen++;
      reasons[v.reason]++;

      if (v.reason == 2'd0) begin
        fail($sformatf("cycle %0d flow %03h: drain reason 0", cycle, v.flow));
        return;
      end
      if (v.spare != 1'b0 || v.burst != '0)
        fail($sformatf("cycle %0d flow %03h: spare %0d burst %07h not zero",
                       cycle, v.flow, v.spare, v.burst));
      if (out_records[v.flow] == 0) begin
        fail($sformatf("cycle %0d flow %03h reason %0d: vector with no record outstanding (%0d packets)",
                       cycle, v.flow, v.reason, v.packets));
        return;
      end
      count = int'(v.packets);
      if (count == 0 || longint'(count) > out_records[v.flow]) begin
        fail($sformatf("cycle %0d flow %03h reason %0d: %0d packets against %0d outstanding",
                       cycle, v.flow, v.reason, v.packets, out_records[v.flow]));
        return;
      end

      // Age rules
      if (v.reason == M_REASON_TIMEOUT) begin
        timeouts_of[v.flow]++;
        age = now - v.last_ts;
        if (!now_known)
          fail($sformatf("cycle %0d flow %03h: timeout before now is loaded", cycle, v.flow));
        else if (now_exact && (age[31] || age <= {2'b00, timeout}))
          fail($sformatf("cycle %0d flow %03h: timeout at age %0d, timeout %0d",
                         cycle, v.flow, age, timeout));
        else if (!now_exact && (age <= {2'b00, timeout}))
          fail($sformatf("cycle %0d flow %03h: false timeout, last %08h, now at most %08h, timeout %0d",
                         cycle, v.flow, v.last_ts, now, timeout));
      end
      if (v.reason == M_REASON_FLUSH)
        flushes_of[v.flow]++;
      if (v.reason == M_REASON_FLUSH && !flush_seen)
        fail($sformatf("cycle %0d flow %03h: flush reason without a flush", cycle, v.flow));

      if (exact) begin
        eof_index = -1;
        for (int i = 0; i < pending[v.flow].size(); i++)
          if (eof_index < 0 && pending[v.flow][i].eof)
            eof_index = i;
        if (v.reason == M_REASON_EOF && eof_index + 1 != count) begin
          fail($sformatf("cycle %0d flow %03h: end-of-flow vector with %0d packets, end of flow is record %0d of %0d",
                         cycle, v.flow, count, eof_index + 1, pending[v.flow].size()));
          return;
        end
        if (v.reason != M_REASON_EOF && eof_index >= 0 && eof_index < count) begin
          fail($sformatf("cycle %0d flow %03h: reason %0d vector with %0d packets covers the end of flow at record %0d",
                         cycle, v.flow, v.reason, count, eof_index + 1));
          return;
        end
        word = '0;
        for (int i = 0; i < count; i++) begin
          if (forced_index.exists(v.flow) && forced_index[v.flow] == i)
            word.bytes = forced_bytes[v.flow];
          word = word_update(word, pending[v.flow][i].ts, pending[v.flow][i].len);
        end
        if (forced_index.exists(v.flow)) begin
          forced_index.delete(v.flow);
          forced_bytes.delete(v.flow);
        end
        expected = vector_of(word, v.flow, v.reason);
        text = vector_diff(expected, v);
        if (text != "")
          fail($sformatf("cycle %0d flow %03h reason %0d (%0d of %0d records):%s",
                         cycle, v.flow, v.reason, count, pending[v.flow].size(), text));
        for (int i = 0; i < count; i++) begin
          out_bytes[v.flow] -= pending[v.flow][0].len;
          void'(pending[v.flow].pop_front());
        end
        out_records[v.flow] -= count;
        if (v.reason == M_REASON_EOF)
          out_eof[v.flow]--;
      end else begin
        check_consistent(v, cycle);
        if (longint'(v.bytes) > out_bytes[v.flow])
          fail($sformatf("cycle %0d flow %03h: %0d bytes against %0d outstanding",
                         cycle, v.flow, v.bytes, out_bytes[v.flow]));
        if (v.reason == M_REASON_EOF) begin
          if (out_eof[v.flow] == 0)
            fail($sformatf("cycle %0d flow %03h: end-of-flow vector with no end of flow outstanding",
                           cycle, v.flow));
          else
            out_eof[v.flow]--;
        end
        out_records[v.flow] -= count;
        out_bytes[v.flow]   -= longint'(v.bytes);
      end
      records_drained += count;
      bytes_drained   += longint'(v.bytes);
    endfunction

    // Field rules that hold in any order of the records
    function void check_consistent(vector_t v, longint cycle);
      int size_total;
      int gap_total;
      size_total = 0;
      gap_total  = 0;
      for (int i = 0; i < 8; i++) begin
        size_total += int'(v.size_hist[i]);
        gap_total  += int'(v.gap_hist[i]);
      end
      if (v.packets < 32'd511 && size_total != int'(v.packets))
        fail($sformatf("cycle %0d flow %03h: size histogram holds %0d of %0d packets",
                       cycle, v.flow, size_total, v.packets));
      if (v.packets < 32'd511 && gap_total != int'(v.packets) - 1)
        fail($sformatf("cycle %0d flow %03h: gap histogram holds %0d of %0d gaps",
                       cycle, v.flow, gap_total, v.packets - 1));
      if (v.min_size > v.max_size || v.min_gap > v.max_gap)
        fail($sformatf("cycle %0d flow %03h: minimum above maximum", cycle, v.flow));
      if (v.packets == 32'd1 && (v.min_gap != 0 || v.max_gap != 0 || v.min_size != v.max_size))
        fail($sformatf("cycle %0d flow %03h: one packet with gaps or two sizes", cycle, v.flow));
      if (v.bytes < 40'(v.packets) * 40'(v.min_size) || v.bytes > 40'(v.packets) * 40'(v.max_size))
        fail($sformatf("cycle %0d flow %03h: byte count %0d outside packets x sizes", cycle, v.flow, v.bytes));
      if (v.saturated != ((v.packets == '1) || (v.bytes == '1)))
        fail($sformatf("cycle %0d flow %03h: saturated bit %0d", cycle, v.flow, v.saturated));
    endfunction

    // Every record sent is accounted for exactly once
    function void final_check(string where);
      int lost_flows;
      lost_flows = 0;
      for (int f = 0; f < 4096; f++)
        if (out_records[f] != 0 || out_bytes[f] != 0) begin
          lost_flows++;
          if (lost_flows <= 8)
            fail($sformatf("%s: flow %03h has %0d records and %0d bytes unaccounted",
                           where, f, out_records[f], out_bytes[f]));
        end
      if (lost_flows > 8)
        fail($sformatf("%s: %0d flows unaccounted in all", where, lost_flows));
    endfunction

  endclass

endpackage
