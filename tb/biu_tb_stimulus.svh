// Testbench stimulus

package biu_tb_stimulus_pkg;

  import biu_ref_pkg::*;

  typedef struct {
    bit store;
    bit barrier;
    bit [43:0] addr;
    bit [127:0] data;
    bit [15:0] strb;
    bit [2:0] attr;
    bit [3:0] sid;
    bit [1:0] kind;
    int gap;
    longint at_edge;
  } lsu_op_t;

  // Kept in a class so that Verilator compiles each function once instead of
  // unrolling it at every call.
  class biu_stimulus;
    bit [7:0] byte_counter[bit [43:0]];
    lsu_op_t ops[$];

    function void push_store(bit [43:0] addr, bit [15:0] strb, bit [2:0] attr, bit [3:0] sid, int gap);
      ops.push_back(store_op(addr, fresh_data(addr), strb, attr, sid, gap));
    endfunction

    function void push_store_data(bit [43:0] addr, bit [127:0] data, bit [15:0] strb, bit [2:0] attr,
                                  bit [3:0] sid, int gap);
      ops.push_back(store_op(addr, data, strb, attr, sid, gap));
    endfunction

    function void push_barrier(bit [1:0] kind, int gap);
      ops.push_back(barrier_op(kind, gap));
    endfunction

    // store and barrier presented together
    function void push_store_barrier(bit [43:0] addr, bit [15:0] strb, bit [2:0] attr, bit [3:0] sid, bit [1:0] kind,
                                     int gap = 0);
      lsu_op_t op = store_op(addr, fresh_data(addr), strb, attr, sid, gap);
      op.barrier = 1;
      op.kind = kind;
      ops.push_back(op);
    endfunction

    // store accepted at a given edge
    function void push_store_at(bit [43:0] addr, bit [15:0] strb, bit [2:0] attr, bit [3:0] sid, longint at_edge);
      lsu_op_t op = store_op(addr, fresh_data(addr), strb, attr, sid, 0);
      op.at_edge = at_edge;
      ops.push_back(op);
    endfunction

    function string resp_name(int resp);
      case (resp)
        0: return "OKAY";
        1: return "ERROR";
        2: return "aborted by hresetn";
        default: return "timeout";
      endcase
    endfunction

    // Bytes of one address take successive values, so every store's bytes differ from
    // the bytes of the stores before it that are still in flight.
    function bit [127:0] fresh_data(bit [43:0] addr);
      bit [127:0] data;
      bit [43:0] base = {addr[43:4], 4'b0};
      for (int i = 0; i < 16; i++) begin
        bit [43:0] byte_addr = base + 44'(i);
        if (!byte_counter.exists(byte_addr))
          byte_counter[byte_addr] = 8'($urandom);
        byte_counter[byte_addr] = byte_counter[byte_addr] + 8'd1;
        data[8*i +: 8] = byte_counter[byte_addr];
      end
      return data;
    endfunction

    function lsu_op_t store_op(bit [43:0] addr, bit [127:0] data, bit [15:0] strb, bit [2:0] attr,
                               bit [3:0] sid, int gap = 0);
      lsu_op_t op;
      op.store = 1;
      op.barrier = 0;
      op.addr = addr;
      op.data = data;
      op.strb = strb;
      op.attr = attr;
      op.sid = sid;
      op.kind = 0;
      op.gap = gap;
      op.at_edge = 0;
      return op;
    endfunction

    function lsu_op_t barrier_op(bit [1:0] kind, int gap = 0);
      lsu_op_t op = store_op(0, 0, 0, 0, 0, gap);
      op.store = 0;
      op.barrier = 1;
      op.kind = kind;
      return op;
    endfunction

    function bit [127:0] random_data();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function bit [15:0] random_strobes(bit nonzero);
      bit [15:0] strb;
      int kind = $urandom_range(99);
      if (kind < 35)
        strb = 16'hFFFF;
      else if (kind < 70) begin
        int first = $urandom_range(15);
        int last = $urandom_range(15, first);
        strb = 16'((32'hFFFF >> (15 - last + first)) << first);
      end
      else
        strb = 16'($urandom);
      if (kind > 95 && !nonzero)
        strb = 0;
      if (strb == 0 && nonzero)
        strb = 16'h1 << $urandom_range(15);
      return strb;
    endfunction

    function bit [2:0] random_attr();
      int pick = $urandom_range(99);
      if (pick < 40)
        return ATTR_NORMAL;
      if (pick < 60)
        return ATTR_GRE;
      if (pick < 70)
        return ATTR_NGRE;
      if (pick < 85)
        return ATTR_NGNRE;
      if (pick < 95)
        return ATTR_NGNRNE;
      return 3'($urandom_range(7, 5));
    endfunction

    function int random_gap();
      int pick = $urandom_range(99);
      if (pick < 60)
        return 0;
      if (pick < 90)
        return $urandom_range(3, 1);
      return $urandom_range(30, 5);
    endfunction

    function bit [1:0] random_barrier_kind();
      int pick = $urandom_range(99);
      if (pick < 35)
        return BAR_DMB;
      if (pick < 65)
        return BAR_DMB_LD;
      if (pick < 90)
        return BAR_DSB;
      return BAR_DSB_ALT;
    endfunction
  endclass

endpackage
