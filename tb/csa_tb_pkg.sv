`timescale 1ns/1ps

package csa_tb_pkg;

  import csa_ref_pkg::*;

  typedef struct packed {
    logic [1:0]   chan;
    logic [127:0] hdr;
    logic [511:0] line;
  } msg_t;

  function automatic msg_t make_msg(int chan, logic [7:0] op, logic [11:0] txn, logic [43:0] addr,
                                    bit data, logic [62:0] attr, logic [511:0] line);
    msg_t m;
    m.chan = chan[1:0];
    m.hdr = {attr, data, addr, txn, op};
    m.line = data ? line : '0;
    return m;
  endfunction

  function automatic logic [127:0] random_slot();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [62:0] random_attr();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] d;
    for (int k = 0; k < 16; k++) d[32*k +: 32] = $urandom;
    return d;
  endfunction

  function automatic string msg_text(msg_t m);
    return $sformatf("ch%0d op %02h txn %03h addr %011h%s attr %016h", m.chan, hdr_op(m.hdr), hdr_txn(m.hdr),
                     hdr_addr(m.hdr), hdr_data(m.hdr) ? " +data" : "", hdr_attr(m.hdr));
  endfunction

  // slots from per-channel queues against the credits of a pool; the three queues are separate
  // because the simulator mixes up the elements of an array of queues of wide structs
  class slot_sender;
    msg_t         req[$];
    msg_t         snp[$];
    msg_t         rsp[$];
    logic [130:0] raw[$];
    csa_credit    pool;
    msg_t         current;
    int           left;
    int           queued;
    bit           pairs;
    int           last_chan;
    bit           hold[3];

    function new(csa_credit pool);
      this.pool = pool;
      left = 0;
      queued = 0;
      pairs = 0;
      last_chan = 0;
      for (int c = 0; c < 3; c++) hold[c] = 0;
    endfunction

    function void clear();
      req.delete();
      snp.delete();
      rsp.delete();
      raw.delete();
      left = 0;
      queued = 0;
    endfunction

    function int size(int chan);
      case (chan)
        CR_REQ: return req.size();
        CR_SNP: return snp.size();
        default: return rsp.size();
      endcase
    endfunction

    function msg_t head(int chan);
      case (chan)
        CR_REQ: return req[0];
        CR_SNP: return snp[0];
        default: return rsp[0];
      endcase
    endfunction

    function void push(msg_t m);
      case (int'(m.chan))
        CR_REQ: req.push_back(m);
        CR_SNP: snp.push_back(m);
        default: rsp.push_back(m);
      endcase
      queued += hdr_data(m.hdr) ? 5 : 1;
    endfunction

    function void push_front(msg_t m);
      case (int'(m.chan))
        CR_REQ: req.push_front(m);
        CR_SNP: snp.push_front(m);
        default: rsp.push_front(m);
      endcase
      queued += hdr_data(m.hdr) ? 5 : 1;
    endfunction

    // credits restart: what was not taken stays queued, a part-sent line is dropped
    function void restart();
      raw.delete();
      left = 0;
      queued = 0;
      foreach (req[i]) queued += hdr_data(req[i].hdr) ? 5 : 1;
      foreach (snp[i]) queued += hdr_data(snp[i].hdr) ? 5 : 1;
      foreach (rsp[i]) queued += hdr_data(rsp[i].hdr) ? 5 : 1;
    endfunction

    function void push_raw(logic [2:0] typ, logic [127:0] bits);
      raw.push_back({typ, bits});
    endfunction

    // remove a queued request that has not started
    function bit cancel(logic [11:0] txn, logic [7:0] op);
      foreach (req[i])
        if (hdr_txn(req[i].hdr) == txn && hdr_op(req[i].hdr) == op) begin
          queued -= hdr_data(req[i].hdr) ? 5 : 1;
          req.delete(i);
          return 1;
        end
      return 0;
    endfunction

    function bit eligible(int c);
      return !hold[c] && size(c) > 0 && pool.can_take(c, hdr_data(head(c).hdr));
    endfunction

    function bit can_send();
      if (left > 0 || raw.size() > 0) return 1;
      for (int c = 0; c < 3; c++)
        if (eligible(c)) return 1;
      return 0;
    endfunction

    function int waiting();
      return req.size() + snp.size() + rsp.size();
    endfunction

    function void next_slot(output logic [2:0] typ, output logic [127:0] bits, output bit started, output msg_t msg,
                            output string err);
      int choice[$];
      int pick;
      msg_t m;
      started = 0;
      m = '0;
      err = "";
      if (left > 0) begin
        typ = SLOT_DATA;
        bits = current.line[128*(4-left) +: 128];
        left--;
        queued--;
        msg = m;
        return;
      end
      if (raw.size() > 0) begin
        {typ, bits} = raw[0];
        raw.delete(0);
        msg = m;
        return;
      end
      for (int c = 0; c < 3; c++)
        if (eligible(c)) choice.push_back(c);
      if (choice.size() == 0) begin
        typ = SLOT_EMPTY;
        bits = random_slot();
        msg = m;
        return;
      end
      pick = choice[$urandom_range(choice.size() - 1)];
      if (pairs && eligible(last_chan)) pick = last_chan;
      m = head(pick);
      case (pick)
        CR_REQ: req.delete(0);
        CR_SNP: snp.delete(0);
        default: rsp.delete(0);
      endcase
      err = pool.take(pick, hdr_data(m.hdr));
      typ = 3'(pick + 1);
      bits = m.hdr;
      started = 1;
      queued--;
      last_chan = pick;
      if (hdr_data(m.hdr)) begin
        current = m;
        left = 4;
      end
      msg = m;
    endfunction
  endclass

  // messages from slots, with the framing of data slots checked
  class slot_receiver;
    string name;
    msg_t  current;
    int    left;

    function new(string name);
      this.name = name;
      left = 0;
    endfunction

    function void clear();
      left = 0;
    endfunction

    // bit 0: a header started, bit 1: a message is complete
    function int take(logic [2:0] typ, logic [127:0] bits, output msg_t msg, output string err);
      err = "";
      msg = current;
      if (left > 0) begin
        if (typ != SLOT_DATA) begin
          err = $sformatf("%s: slot type %0d between a header and its data", name, typ);
          left = 0;
          return 0;
        end
        current.line[128*(4-left) +: 128] = bits;
        left--;
        msg = current;
        return left == 0 ? 2 : 0;
      end
      case (typ)
        SLOT_EMPTY: return 0;
        SLOT_REQ, SLOT_SNP, SLOT_RSP: begin
          current.chan = 2'(typ - 1);
          current.hdr = bits;
          current.line = '0;
          msg = current;
          if (hdr_data(bits)) begin
            left = 4;
            return 1;
          end
          return 3;
        end
        SLOT_DATA: begin
          err = $sformatf("%s: data slot that no header announces", name);
          return 0;
        end
        default: begin
          err = $sformatf("%s: reserved slot type %0d", name, typ);
          return 0;
        end
      endcase
    endfunction
  endclass

endpackage
