// Reference model of the dispatcher as seen at its pins, used as the bench's scoreboard
package frd_ref_model;

  import frd_pkg::*;

  typedef struct {
    logic [DESC_BITS-1:0] desc;
    logic [63:0] node;
    int ingress_port;
    int shard;
    longint accepted;
    longint dispatched;
    longint completed;
    int slot;
    int dispatch_port;
    bit metadata;
    logic [PAGE_BITS-1:0] first;
    logic [PAGE_BITS-1:0] last;
  } request_t;

  // Shard hash, class and page range as the interface defines them, apart from the RTL's helpers
  function automatic int shard_of(logic [63:0] node);
    logic [SHARD_BITS-1:0] shard = '0;
    for (int i = 0; i < 64; i++) shard[i % 3] = shard[i % 3] ^ node[i];
    return int'(shard);
  endfunction

  function automatic bit metadata_opcode(logic [7:0] opcode);
    return opcode != 8'd15 && opcode != 8'd16;
  endfunction

  function automatic logic [PAGE_BITS-1:0] page_first(logic [DESC_BITS-1:0] desc);
    return PAGE_BITS'(desc[87:52]);
  endfunction

  function automatic logic [PAGE_BITS-1:0] page_last(logic [DESC_BITS-1:0] desc);
    logic [48:0] last_byte = {1'b0, desc[87:40]} + ((desc[39:16] == 0) ? 49'd1 : 49'(desc[39:16])) - 49'd1;
    return last_byte[48:12];
  endfunction

  // Base revision, so overlapping READs conflict as well
  function automatic bit conflicts(request_t a, request_t b);
    if (a.node != b.node) return 0;
    if (a.metadata || b.metadata) return 1;
    return (a.first <= b.last) && (b.first <= a.last);
  endfunction

  typedef int queue_t [$];

  class frd_scoreboard;

    longint cycle;
    int mismatches;

    // Requests by id, in acceptance order
    request_t requests[$];
    int owner_of_tag[int];
    int live_of_node[logic [63:0]][$];
    longint last_completion[logic [63:0]];
    int waiting[SHARDS][PORTS][$];
    int slot_owner[SHARDS][32];

    // Register state
    int credits[PORTS];
    int credit_errors[PORTS];
    int unsigned accepted_count;
    int unsigned dispatched_count;
    int unsigned issued[SHARDS];
    int slot_errors[SHARDS];
    int tag_errors[SHARDS];
    int duplicate_errors[SHARDS];
    int control[SHARDS];

    function new();
      cycle = 0;
      mismatches = 0;
      reset();
    endfunction

    function void fail(string text);
      mismatches++;
      if (mismatches <= 40) $display("MISMATCH cycle %0d: %s", cycle, text);
    endfunction

    // Core reset: everything queued or in flight is dropped
    function void reset();
      foreach (requests[id]) begin
        if (requests[id].completed < 0) requests[id].completed = -2;
      end
      owner_of_tag.delete();
      live_of_node.delete();
      last_completion.delete();
      for (int shard = 0; shard < SHARDS; shard++) begin
        for (int port = 0; port < PORTS; port++) waiting[shard][port].delete();
        for (int slot = 0; slot < 32; slot++) slot_owner[shard][slot] = -1;
        issued[shard] = 0;
        slot_errors[shard] = 0;
        tag_errors[shard] = 0;
        duplicate_errors[shard] = 0;
        control[shard] = 1;
      end
      for (int port = 0; port < PORTS; port++) begin
        credits[port] = 0;
        credit_errors[port] = 0;
      end
      accepted_count = 0;
      dispatched_count = 0;
    endfunction

    function automatic queue_t same_node(logic [63:0] node);
      queue_t none;
      if (live_of_node.exists(node)) return live_of_node[node];
      return none;
    endfunction

    function int live_count();
      return owner_of_tag.size();
    endfunction

    function int find(logic [15:0] tag);
      if (owner_of_tag.exists(int'(tag))) return owner_of_tag[int'(tag)];
      return -1;
    endfunction

    function string describe(int id);
      request_t r = requests[id];
      return $sformatf("tag %h (op %0d node %h pages %h-%h, port %0d, shard %0d, accepted %0d)",
                       r.desc[TAG_MSB:TAG_LSB], r.desc[OPCODE_MSB:OPCODE_LSB], r.node,
                       r.first, r.last, r.ingress_port, r.shard, r.accepted);
    endfunction

    function int accept(int port, logic [DESC_BITS-1:0] desc);
      request_t r;
      int id;
      r.desc = desc;
      r.node = desc[151:88];
      r.ingress_port = port;
      r.shard = shard_of(r.node);
      r.accepted = cycle;
      r.dispatched = -1;
      r.completed = -1;
      r.slot = -1;
      r.dispatch_port = -1;
      r.metadata = metadata_opcode(desc[159:152]);
      r.first = page_first(desc);
      r.last = page_last(desc);
      if (owner_of_tag.exists(int'(desc_tag(desc)))) fail($sformatf("bench reused live tag %h", desc_tag(desc)));
      id = requests.size();
      requests.push_back(r);
      owner_of_tag[int'(desc_tag(desc))] = id;
      live_of_node[r.node].push_back(id);
      waiting[r.shard][port].push_back(id);
      accepted_count++;
      return id;
    endfunction

    // Y was surely admitted before X and ready when X issued, so X must not have gone first.
    // Y's node has no metadata and no conflicting operation in flight, and its last completion
    // took effect before X was accepted, so no hold or dependency can explain the order.
    function bit passed_while_ready(int y, int x);
      logic [63:0] node = requests[y].node;
      int live [$] = same_node(node);
      if (requests[y].metadata) return 0;
      foreach (live[i]) begin
        int z = live[i];
        if (z != y && (requests[z].metadata || conflicts(requests[y], requests[z]))) return 0;
      end
      if (last_completion.exists(node) && last_completion[node] > requests[x].accepted - 2) return 0;
      return 1;
    endfunction

    function int dispatch(int port, logic [DISPATCH_BITS-1:0] word);
      logic [DESC_BITS-1:0] desc = word[DESC_BITS-1:0];
      int slot = int'(word[ISSUE_BITS-1:DESC_BITS]);
      int shard = int'(word[DISPATCH_BITS-1:ISSUE_BITS]);
      int id = find(desc_tag(desc));
      request_t r;
      int position;
      int live [$];

      // Identity and fields
      if (id < 0) begin
        fail($sformatf("port %0d dispatched unknown or dropped tag %h", port, desc_tag(desc)));
        return -1;
      end
      r = requests[id];
      if (r.dispatched >= 0) begin
        fail($sformatf("port %0d dispatched %s a second time", port, describe(id)));
        return -1;
      end
      if (desc != r.desc) fail($sformatf("port %0d changed the descriptor of %s to %h", port, describe(id), desc));
      if (shard != r.shard) fail($sformatf("port %0d gave shard %0d to %s", port, shard, describe(id)));
      if (slot >= WINDOW_DEPTH) fail($sformatf("port %0d gave slot %0d to %s", port, slot, describe(id)));
      else if (slot_owner[r.shard][slot] >= 0)
        fail($sformatf("port %0d gave %s slot %0d, still held by %s", port, describe(id), slot,
                       describe(slot_owner[r.shard][slot])));

      // Ordering rule 2
      live = same_node(r.node);
      foreach (live[i]) begin
        int z = live[i];
        if (z != id && requests[z].dispatched >= 0 && conflicts(r, requests[z]))
          fail($sformatf("%s dispatched while conflicting %s is outstanding", describe(id), describe(z)));
      end

      // Ordering rules 3 and 5 against older requests of the same port and shard
      position = -1;
      foreach (waiting[r.shard][r.ingress_port][i]) begin
        int y = waiting[r.shard][r.ingress_port][i];
        if (y == id) begin
          position = i;
          break;
        end
        if (requests[y].node == r.node && conflicts(requests[y], r))
          fail($sformatf("%s dispatched before older conflicting %s of its port", describe(id), describe(y)));
        else if (passed_while_ready(y, id))
          fail($sformatf("%s issued before older ready %s of its shard", describe(id), describe(y)));
      end
      if (position >= 0) waiting[r.shard][r.ingress_port].delete(position);

      // Record it
      requests[id].dispatched = cycle;
      requests[id].slot = slot;
      requests[id].dispatch_port = port;
      if (slot < 32) slot_owner[r.shard][slot] = id;
      dispatched_count++;
      issued[r.shard]++;
      return id;
    endfunction

    function void complete(int id);
      request_t r = requests[id];
      int live [$];
      if (r.dispatched < 0 || r.completed != -1) begin
        fail($sformatf("bench completed %s, which is not outstanding", describe(id)));
        return;
      end
      requests[id].completed = cycle;
      if (r.slot >= 0 && r.slot < 32) slot_owner[r.shard][r.slot] = -1;
      live = same_node(r.node);
      foreach (live[i]) begin
        if (live[i] == id) begin
          live.delete(i);
          break;
        end
      end
      if (live.size() == 0) live_of_node.delete(r.node);
      else live_of_node[r.node] = live;
      last_completion[r.node] = cycle;
      owner_of_tag.delete(int'(desc_tag(r.desc)));
    endfunction

    // One edge of a dispatch port's credit counter
    function void credit_edge(int port, bit credit, bit valid);
      if (valid && credits[port] == 0) fail($sformatf("port %0d dispatched without a credit", port));
      if (credit && !valid && credits[port] == 15) begin
        if (credit_errors[port] < 16'hFFFF) credit_errors[port]++;
      end
      else begin
        credits[port] = credits[port] + int'(credit) - int'(valid);
        if (credits[port] < 0) credits[port] = 0;
      end
    endfunction

    // Accepted but not yet dispatched, of one shard
    function int undispatched(int shard);
      int count = 0;
      for (int port = 0; port < PORTS; port++) count += waiting[shard][port].size();
      return count;
    endfunction

    function int outstanding(int shard);
      int count = 0;
      for (int slot = 0; slot < 32; slot++) if (slot_owner[shard][slot] >= 0) count++;
      return count;
    endfunction

    // Register values of a quiet block, where they are fixed; returns 0 where the value is open
    function bit expected_register(logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
      int shard;
      int index;
      response = 2'd0;
      value = '0;
      if (address >= 12'h100 && address < 12'h200) begin
        shard = int'((address - 12'h100) >> 5);
        index = int'(address[4:2]);
        case (index)
          0: value = control[shard];
          1: begin
            if (undispatched(shard) != 0) return 0;
            value = outstanding(shard);
          end
          2: value = slot_errors[shard];
          3: value = tag_errors[shard];
          4: value = duplicate_errors[shard];
          5: value = issued[shard];
          default: value = '0;
        endcase
        return 1;
      end
      case ({address[11:2], 2'b00})
        12'h000: value = 32'h4652_4401;
        12'h008: value = '0;
        12'h010, 12'h014, 12'h018, 12'h01C: value = credits[address[3:2]];
        12'h020, 12'h024, 12'h028, 12'h02C: value = credit_errors[address[3:2]];
        12'h030: value = accepted_count;
        12'h034: value = dispatched_count;
        default: response = 2'd2;
      endcase
      return 1;
    endfunction

  endclass

endpackage
