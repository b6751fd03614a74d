--- a/tb/frd_ref_model.sv
+++ b/tb/frd_ref_model.sv
@@ -16,6 +16,8 @@
     bit metadata;
     logic [PAGE_BITS-1:0] first;
     logic [PAGE_BITS-1:0] last;
+    bit pass_known;
+    bit pass_value;
   } request_t;
 
   // Shard hash, class and page range as the interface defines them, apart from the RTL's helpers
@@ -38,13 +40,21 @@
     return last_byte[48:12];
   endfunction
 
-  // Base revision, so overlapping READs conflict as well
+  // As in the base revision, so overlapping READs conflict as well. With read_pass this is the set of
+  // pairs that may conflict.
   function automatic bit conflicts(request_t a, request_t b);
     if (a.node != b.node) return 0;
     if (a.metadata || b.metadata) return 1;
     return (a.first <= b.last) && (b.first <= a.last);
   endfunction
 
+  function automatic bit read_pair(request_t a, request_t b);
+    return !a.metadata && !b.metadata && a.desc[159:152] == 8'd15 && b.desc[159:152] == 8'd15;
+  endfunction
+
+  localparam logic [31:0] CTRL_BITS = 32'h3;
+  localparam longint UNSETTLED = 64'sd1 << 60;
+
   typedef int queue_t [$];
 
   class frd_scoreboard;
@@ -71,9 +81,19 @@
     int duplicate_errors[SHARDS];
     int control[SHARDS];
 
+    // read_pass as last written, and the last edge at which a change of it may take effect
+    bit read_pass[SHARDS];
+    longint pass_settled[SHARDS];
+
+    // Overlapping READs of one node dispatched while the other was outstanding, or ahead of it
+    int reads_together;
+    int reads_passed;
+
     function new();
       cycle = 0;
       mismatches = 0;
+      reads_together = 0;
+      reads_passed = 0;
       reset();
     endfunction
 
@@ -98,6 +118,8 @@
         tag_errors[shard] = 0;
         duplicate_errors[shard] = 0;
         control[shard] = 1;
+        read_pass[shard] = 0;
+        pass_settled[shard] = cycle;
       end
       for (int port = 0; port < PORTS; port++) begin
         credits[port] = 0;
@@ -144,6 +166,8 @@
       r.metadata = metadata_opcode(desc[159:152]);
       r.first = page_first(desc);
       r.last = page_last(desc);
+      r.pass_known = 0;
+      r.pass_value = 0;
       if (owner_of_tag.exists(int'(desc_tag(desc)))) fail($sformatf("bench reused live tag %h", desc_tag(desc)));
       id = requests.size();
       requests.push_back(r);
@@ -160,15 +184,57 @@
     function bit passed_while_ready(int y, int x);
       logic [63:0] node = requests[y].node;
       int live [$] = same_node(node);
+      bit y_passes = pass_in_force(y) == 1;
       if (requests[y].metadata) return 0;
       foreach (live[i]) begin
         int z = live[i];
-        if (z != y && (requests[z].metadata || conflicts(requests[y], requests[z]))) return 0;
+        if (z != y && (requests[z].metadata || conflicts(requests[y], requests[z])) &&
+            !(y_passes && read_pair(requests[y], requests[z]))) return 0;
       end
       if (last_completion.exists(node) && last_completion[node] > requests[x].accepted - 2) return 0;
       return 1;
     endfunction
 
+    // CTRL write of a shard, before the transfer starts and after its response
+    function void control_write_start(int shard, logic [31:0] value);
+      if (value[1] != read_pass[shard]) begin
+        read_pass[shard] = value[1];
+        pass_settled[shard] = UNSETTLED;
+      end
+    endfunction
+
+    function void control_write_done(int shard, logic [31:0] value);
+      control[shard] = int'(value & CTRL_BITS);
+      if (pass_settled[shard] == UNSETTLED) pass_settled[shard] = cycle;
+    endfunction
+
+    // read_pass when a request entered the window: 1 or 0, or -1 where a change may fall between its
+    // acceptance and now. An entry comes at least one edge after the acceptance.
+    function int pass_in_force(int id);
+      request_t r = requests[id];
+      if (r.dispatched >= 0) return r.pass_known ? int'(r.pass_value) : -1;
+      if (pass_settled[r.shard] <= r.accepted) return int'(read_pass[r.shard]);
+      return -1;
+    endfunction
+
+    // Whether a and b depend on each other: 1, 0, or -1 where it rests on an unknown setting. Of two
+    // requests of one node and port the later one entered the window later and carries the bit. Between
+    // ports the order of entry is free, so both must have seen the same setting.
+    function int dependent(int a, int b);
+      int pass_a;
+      int pass_b;
+      if (!conflicts(requests[a], requests[b])) return 0;
+      if (!read_pair(requests[a], requests[b])) return 1;
+      pass_a = pass_in_force(a);
+      pass_b = pass_in_force(b);
+      if (requests[a].ingress_port == requests[b].ingress_port) begin
+        int later = (requests[a].accepted > requests[b].accepted) ? pass_a : pass_b;
+        return (later < 0) ? -1 : int'(later == 0);
+      end
+      if (pass_a < 0 || pass_a != pass_b) return -1;
+      return int'(pass_a == 0);
+    endfunction
+
     function int dispatch(int port, logic [DISPATCH_BITS-1:0] word);
       logic [DESC_BITS-1:0] desc = word[DESC_BITS-1:0];
       int slot = int'(word[ISSUE_BITS-1:DESC_BITS]);
@@ -196,11 +262,18 @@
                        describe(slot_owner[r.shard][slot])));
 
       // Ordering rule 2
+      begin
+        int pass = pass_in_force(id);
+        requests[id].pass_known = pass >= 0;
+        requests[id].pass_value = pass == 1;
+      end
       live = same_node(r.node);
       foreach (live[i]) begin
         int z = live[i];
-        if (z != id && requests[z].dispatched >= 0 && conflicts(r, requests[z]))
+        if (z != id && requests[z].dispatched >= 0 && dependent(id, z) == 1)
           fail($sformatf("%s dispatched while conflicting %s is outstanding", describe(id), describe(z)));
+        else if (z != id && requests[z].dispatched >= 0 && conflicts(r, requests[z]) && read_pair(r, requests[z]))
+          reads_together++;
       end
 
       // Ordering rules 3 and 5 against older requests of the same port and shard
@@ -211,8 +284,10 @@
           position = i;
           break;
         end
-        if (requests[y].node == r.node && conflicts(requests[y], r))
+        if (requests[y].node == r.node && dependent(y, id) == 1)
           fail($sformatf("%s dispatched before older conflicting %s of its port", describe(id), describe(y)));
+        else if (requests[y].node == r.node && conflicts(requests[y], r) && read_pair(requests[y], r))
+          reads_passed++;
         else if (passed_while_ready(y, id))
           fail($sformatf("%s issued before older ready %s of its shard", describe(id), describe(y)));
       end
--- a/tb/frd_tb.sv
+++ b/tb/frd_tb.sv
@@ -243,6 +243,7 @@
   int source_limit;
   logic [63:0] source_pool [$];
   int metadata_percent;
+  int read_percent;
   int page_count;
   logic [35:0] page_set [$];
   int length_limit;
@@ -256,6 +257,7 @@
     logic [47:0] offset;
     logic [23:0] length;
     if (random_below(100) < metadata_percent) opcode = METADATA_OPCODES[random_below(6)];
+    else if (read_percent > 0) opcode = (random_below(100) < read_percent) ? OPCODE_READ : OPCODE_WRITE;
     else opcode = random_below(2) ? OPCODE_READ : OPCODE_WRITE;
     if (page_set.size() > 0) offset = {page_set[random_below(page_set.size())], 12'(random_below(4096))};
     else offset = {18'(random_below(page_count)), 12'(random_below(4096))};
@@ -902,8 +904,13 @@
   endtask
 
   task automatic set_control(int shard, logic [31:0] value);
+    model.control_write_start(shard, value);
     check_write(shard_register(shard, 0), value);
-    model.control[shard] = value[0];
+    model.control_write_done(shard, value);
+  endtask
+
+  task automatic set_read_pass(int shard, bit value);
+    set_control(shard, {30'd0, value, 1'b1});
   endtask
 
   // Resets change a little after a clk edge, and after the aclk edge that follows it
@@ -1955,11 +1962,11 @@
 
     // Each shard's control register alone, reserved bits zero, strobes
     for (int shard = 0; shard < SHARDS; shard++) set_control(shard, shard[0] ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
-    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 0), shard[0] ? 32'h0 : 32'h1);
+    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 0), shard[0] ? 32'h2 : 32'h3);
     check_write(shard_register(2, 0), 32'h0, 2'd0, 4'h0);
-    check_read(shard_register(2, 0), 32'h1);
+    check_read(shard_register(2, 0), 32'h3);
     check_write(shard_register(3, 0), 32'h1, 2'd0, 4'h0);
-    check_read(shard_register(3, 0), 32'h0);
+    check_read(shard_register(3, 0), 32'h2);
     check_write(shard_register(3, 0), 32'h1, 2'd0, 4'h1);
     for (int shard = 0; shard < SHARDS; shard++) set_control(shard, 32'h1);
 
@@ -2912,6 +2919,348 @@
     audit(1);
   endtask
 
+  // read_pass: a READ behind an older overlapping READ of its node, in every shard. The older READ
+  // waits on a WRITE that overlaps it alone, or is itself held at its worker, and the younger one
+  // passes it only with the bit set.
+  task automatic read_behind_read(bit pass, bit older_held);
+    logic [15:0] write_tag [SHARDS];
+    logic [15:0] older [SHARDS];
+    logic [15:0] younger [SHARDS];
+    string what = older_held ? "behind a READ at its worker" : "behind a READ waiting on a WRITE";
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      logic [63:0] node = new_node(shard);
+      int port = shard % PORTS;
+      if (older_held) begin
+        older[shard] = send(port, OPCODE_READ, node, 48'h0, 24'h2000);
+        hold(older[shard]);
+        write_tag[shard] = older[shard];
+      end
+      else begin
+        write_tag[shard] = send(port, OPCODE_WRITE, node, 48'h0, 24'h1000);
+        hold(write_tag[shard]);
+        older[shard] = send(port, OPCODE_READ, node, 48'h0, 24'h2000);
+      end
+    end
+    wait_held(SHARDS, 100);
+
+    // Sent once the older request is at its worker, so that it reaches the shard later from any port
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      logic [63:0] node = model.requests[id_of(older[shard])].node;
+      int port = older_held ? (shard + 1) % PORTS : shard % PORTS;
+      younger[shard] = send(port, OPCODE_READ, node, 48'h1000, 24'h1000);
+    end
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      string name = $sformatf("READ %s in shard %0d, read_pass %0d", what, shard, pass);
+      if (pass) expect_pass(younger[shard], write_tag[shard], name);
+      else if (shard == 0) expect_wait(younger[shard], 40, name);
+      else if (dispatched_at(younger[shard]) >= 0) model.fail($sformatf("%s dispatched while it should wait", name));
+      if (!older_held && dispatched_at(older[shard]) >= 0) model.fail($sformatf("READ in shard %0d passed the WRITE it overlaps", shard));
+    end
+    release_all();
+    drain(200);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      if (!pass && dispatched_at(younger[shard]) <= completed_at(older[shard]))
+        model.fail($sformatf("READ %s in shard %0d dispatched before the older READ completed", what, shard));
+    end
+  endtask
+
+  // WRITE and metadata rules with the bit set, in one shard
+  task automatic read_pass_keeps_writes(int shard);
+    logic [63:0] node = new_node(shard);
+    logic [15:0] first;
+    logic [15:0] write_tag;
+    logic [15:0] second;
+    logic [15:0] third;
+    logic [15:0] getattr;
+
+    // READ, overlapping WRITE, READ of the WRITE's page and READ of the first READ's page alone
+    first = send(0, OPCODE_READ, node, 48'h0, 24'h2000);
+    hold(first);
+    write_tag = send(0, OPCODE_WRITE, node, 48'h1000, 24'h1000);
+    hold(write_tag);
+    second = send(0, OPCODE_READ, node, 48'h1800, 24'h10);
+    third = send(0, OPCODE_READ, node, 48'h0, 24'h100);
+    wait_held(1, 60);
+    expect_pass(third, first, "READ beside an older READ and a WRITE it does not overlap");
+    wait_cycles(30);
+    if (dispatched_at(write_tag) >= 0) model.fail("WRITE dispatched while an older overlapping READ is held");
+    if (dispatched_at(second) >= 0) model.fail("READ dispatched ahead of the older WRITE it overlaps");
+    release_request(first);
+    wait_held(1, 60);
+    wait_cycles(30);
+    if (dispatched_at(second) >= 0) model.fail("READ dispatched while the WRITE it overlaps is held");
+    release_request(write_tag);
+    wait_dispatch(second, 40, "READ after the WRITE between two READs");
+    drain(200);
+    if (dispatched_at(second) <= completed_at(write_tag)) model.fail("READ dispatched before the WRITE between the READs completed");
+
+    // WRITE ahead of two overlapping READs: both wait for it and then leave without waiting for each other
+    write_tag = send(1, OPCODE_WRITE, node, 48'h4000, 24'h1000);
+    hold(write_tag);
+    first = send(1, OPCODE_READ, node, 48'h4000, 24'h800);
+    second = send(1, OPCODE_READ, node, 48'h4400, 24'h800);
+    wait_held(1, 60);
+    expect_wait(first, 30, "READ behind an overlapping WRITE");
+    if (dispatched_at(second) >= 0) model.fail("second READ behind an overlapping WRITE dispatched while it is held");
+    release_request(write_tag);
+    wait_dispatch(second, 40, "second of two READs released by one WRITE");
+    if (completed_at(first) >= 0) model.fail("second READ released by a WRITE waited for the first READ");
+    drain(200);
+
+    // Overlapping READs at their workers, then a WRITE that overlaps both
+    first = send(2, OPCODE_READ, node, 48'h8000, 24'h1000);
+    second = send(3, OPCODE_READ, node, 48'h8000, 24'h1000);
+    hold(first);
+    hold(second);
+    wait_held(2, 80);
+    write_tag = send(2, OPCODE_WRITE, node, 48'h8000, 24'h10);
+    expect_wait(write_tag, 30, "WRITE behind two overlapping READs");
+    release_request(first);
+    expect_wait(write_tag, 20, "WRITE behind an overlapping READ still held");
+    release_request(second);
+    wait_dispatch(write_tag, 40, "WRITE after both READs completed");
+    drain(200);
+
+    // A GETATTR behind a READ, and a READ behind the GETATTR
+    first = send(0, OPCODE_READ, node, 48'hC000, 24'h1000);
+    hold(first);
+    getattr = send(0, 8'd3, node, 48'h0, 24'd0);
+    second = send(0, OPCODE_READ, node, 48'hC000, 24'h1000);
+    wait_held(1, 60);
+    expect_wait(getattr, 30, "GETATTR behind a READ");
+    if (dispatched_at(second) >= 0) model.fail("READ dispatched ahead of an older GETATTR of its node");
+    hold(getattr);
+    release_request(first);
+    wait_held(1, 60);
+    expect_wait(second, 30, "READ behind a GETATTR at its worker");
+    release_all();
+    drain(200);
+  endtask
+
+  // A change of the bit while READs of a node are in the window: each entry keeps the row it was
+  // written with, and only later entries see the new setting
+  task automatic read_pass_change_in_window();
+    logic [15:0] first_write [SHARDS];
+    logic [15:0] second_write [SHARDS];
+    logic [15:0] older [SHARDS];
+    logic [15:0] entered [SHARDS];
+    logic [15:0] later [SHARDS];
+
+    // Set while the younger READ waits in the window
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      logic [63:0] node = new_node(shard);
+      first_write[shard] = send(shard % PORTS, OPCODE_WRITE, node, 48'h0, 24'h1000);
+      hold(first_write[shard]);
+      older[shard] = send(shard % PORTS, OPCODE_READ, node, 48'h0, 24'h2000);
+      entered[shard] = send(shard % PORTS, OPCODE_READ, node, 48'h1000, 24'h1000);
+    end
+    wait_held(SHARDS, 100);
+    wait_cycles(20);
+    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 1), 32'h3);
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, 1);
+    for (int shard = 0; shard < SHARDS; shard++) later[shard] = send(shard % PORTS, OPCODE_READ, model.requests[id_of(older[shard])].node, 48'h1000, 24'h1000);
+    for (int shard = 0; shard < SHARDS; shard++) expect_pass(later[shard], first_write[shard], $sformatf("READ entering after read_pass was set in shard %0d", shard));
+    wait_cycles(20);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      if (dispatched_at(entered[shard]) >= 0) model.fail($sformatf("READ in the window before read_pass was set passed in shard %0d", shard));
+    end
+    release_all();
+    drain(200);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      if (dispatched_at(entered[shard]) <= completed_at(older[shard]))
+        model.fail($sformatf("READ in the window before read_pass was set did not wait for the older READ in shard %0d", shard));
+    end
+
+    // Cleared while the younger READ waits in the window on a second WRITE alone
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      logic [63:0] node = new_node(shard);
+      first_write[shard] = send(shard % PORTS, OPCODE_WRITE, node, 48'h0, 24'h1000);
+      second_write[shard] = send(shard % PORTS, OPCODE_WRITE, node, 48'h2000, 24'h1000);
+      hold(first_write[shard]);
+      hold(second_write[shard]);
+      older[shard] = send(shard % PORTS, OPCODE_READ, node, 48'h0, 24'h2000);
+      entered[shard] = send(shard % PORTS, OPCODE_READ, node, 48'h1000, 24'h2000);
+    end
+    wait_held(2 * SHARDS, 100);
+    wait_cycles(20);
+    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 1), 32'h4);
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, 0);
+    for (int shard = 0; shard < SHARDS; shard++) later[shard] = send(shard % PORTS, OPCODE_READ, model.requests[id_of(older[shard])].node, 48'h1000, 24'h1000);
+    wait_cycles(30);
+    for (int shard = 0; shard < SHARDS; shard++) release_request(second_write[shard]);
+    for (int shard = 0; shard < SHARDS; shard++) expect_pass(entered[shard], first_write[shard], $sformatf("READ in the window before read_pass was cleared in shard %0d", shard));
+    wait_cycles(20);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      if (dispatched_at(later[shard]) >= 0) model.fail($sformatf("READ entering after read_pass was cleared passed in shard %0d", shard));
+    end
+    release_all();
+    drain(200);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      if (dispatched_at(later[shard]) <= completed_at(older[shard]))
+        model.fail($sformatf("READ entering after read_pass was cleared did not wait for the older READ in shard %0d", shard));
+    end
+  endtask
+
+  // A READ queued behind a full window takes the setting in force when it enters
+  task automatic read_pass_change_in_queue(bit pass);
+    logic [15:0] write_tag [SHARDS];
+    logic [15:0] older [SHARDS];
+    logic [15:0] queued [SHARDS];
+    logic [15:0] fillers [SHARDS][$];
+    string what = $sformatf("queued READ entering with read_pass %0d", pass);
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, !pass);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      logic [63:0] node = new_node(shard);
+      write_tag[shard] = send(shard % PORTS, OPCODE_WRITE, node, 48'h0, 24'h1000);
+      hold(write_tag[shard]);
+      older[shard] = send(shard % PORTS, OPCODE_READ, node, 48'h0, 24'h2000);
+      for (int i = 0; i < WINDOW_DEPTH - 2; i++) begin
+        fillers[shard].push_back(send(shard % PORTS, OPCODE_WRITE, new_node(shard), 48'h0, 24'd64));
+        hold(fillers[shard][i]);
+      end
+      queued[shard] = send(shard % PORTS, OPCODE_READ, node, 48'h1000, 24'h1000);
+    end
+    wait_held(SHARDS * (WINDOW_DEPTH - 1), 200);
+    wait_cycles(20);
+    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 1), 32'(1 << 16 | 1 << 8 | WINDOW_DEPTH));
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, pass);
+    for (int shard = 0; shard < SHARDS; shard++) release_request(fillers[shard][shard % (WINDOW_DEPTH - 2)]);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      string name = $sformatf("%s in shard %0d", what, shard);
+      if (pass) expect_pass(queued[shard], write_tag[shard], name);
+      else if (shard == 0) expect_wait(queued[shard], 40, name);
+      else if (dispatched_at(queued[shard]) >= 0) model.fail($sformatf("%s dispatched while it should wait", name));
+    end
+    release_all();
+    drain(300);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      if (!pass && dispatched_at(queued[shard]) <= completed_at(older[shard]))
+        model.fail($sformatf("%s in shard %0d did not wait for the older READ", what, shard));
+    end
+  endtask
+
+  // CTRL bit 1 written and read back in every shard, each with its own value
+  task automatic read_pass_registers();
+    logic [31:0] extra [4] = '{32'h0, 32'hFFFF_FFFC, 32'h0000_0004, 32'h8000_0000};
+    for (int round = 0; round < 4; round++) begin
+      for (int shard = 0; shard < SHARDS; shard++) set_control(shard, extra[round] | 32'((shard + round) % 4));
+      for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 0), 32'((shard + round) % 4));
+    end
+    set_control(1, 32'h2);
+    check_write(shard_register(1, 0), 32'h3, 2'd0, 4'h0);
+    check_read(shard_register(1, 0), 32'h2);
+    for (int shard = 0; shard < SHARDS; shard++) set_control(shard, 32'h1);
+    audit(1);
+  endtask
+
+  // Reset: an AXI reset keeps the bit and a core reset clears it, also with READs in flight
+  task automatic read_pass_resets();
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, 1);
+    pulse_resets(0, 1, 16);
+    wait_out_of_reset();
+    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 0), 32'h3);
+    for (int shard = 0; shard < SHARDS; shard++) begin
+      logic [63:0] node = new_node(shard);
+      hold(send(shard % PORTS, OPCODE_READ, node, 48'h0, 24'h2000));
+      hold(send(shard % PORTS, OPCODE_READ, node, 48'h1000, 24'h1000));
+    end
+    wait_held(2 * SHARDS, 100);
+    pulse_resets(1, 0, 16);
+    wait_out_of_reset();
+    wait_cycles(8);
+    for (int shard = 0; shard < SHARDS; shard++) check_read(shard_register(shard, 0), 32'h1);
+    read_behind_read(0, 1);
+    audit(1);
+  endtask
+
+  task automatic test_read_pass();
+    valid_percent = 100;
+    set_workers(100, 100, 16, 24);
+
+    // Each part runs in a fork of its own, for the build time, as the run list does
+    fork read_pass_registers(); join
+    fork read_behind_read(0, 0); join
+    fork read_behind_read(0, 1); join
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, 1);
+    fork read_behind_read(1, 0); join
+    fork read_behind_read(1, 1); join
+    fork read_pass_keeps_writes(3); join
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, 0);
+    fork read_pass_change_in_window(); join
+    fork read_pass_change_in_queue(1); join
+    fork read_pass_change_in_queue(0); join
+    fork read_pass_resets(); join
+  endtask
+
+  // Random traffic with read_pass set: the bench workload, then READ-heavy traffic on few pages of
+  // few nodes, first with the bit set in every shard and then changed in random shards as it runs
+  task automatic test_read_pass_traffic();
+    longint start_count;
+    longint stop;
+    int changes;
+    real rate;
+    make_nodes(128);
+    valid_percent = 100;
+    random_completion_ports = 0;
+    wide_fields = 0;
+    page_set.delete();
+    read_percent = 0;
+    set_workers(100, 100, 16, 24);
+    for (int shard = 0; shard < SHARDS; shard++) set_read_pass(shard, 1);
+
+    // Workload
+    use_pool_of_shards(0, SHARDS - 1, 128);
+    metadata_percent = 10;
+    page_count = 262144;
+    length_limit = 16384;
+    source_limit = -1;
+    set_sources(1);
+    wait_cycles(300);
+    start_count = model.accepted_count;
+    wait_cycles(2000);
+    rate = real'(model.accepted_count - start_count) / 2000.0;
+    $display("FIGURE read_pass_requests_per_cycle %0.3f", rate);
+    if (rate < 3.0) model.fail($sformatf("workload with read_pass reached %0.3f requests per cycle, below 3.0", rate));
+    drain(500);
+    audit(1);
+
+    start_count = model.accepted_count;
+
+    // Overlapping READs. On so few nodes conflicts slow every shard, so the sources offer a request
+    // in 30% of cycles to keep the queues short for the drain.
+    use_pool_of_shards(0, SHARDS - 1, 6);
+    metadata_percent = 5;
+    read_percent = 75;
+    page_set = '{36'h0, 36'h1, 36'h2, 36'h3, 36'h4, 36'h5};
+    length_limit = 12288;
+    valid_percent = 30;
+    random_completion_ports = 1;
+    set_workers(80, 90, 1, 24);
+    set_sources(1);
+    wait_cycles(1500);
+
+    // The bit changed in mid-traffic
+    stop = cycle + 2500;
+    changes = 0;
+    while (cycle < stop) begin
+      int shard = random_below(SHARDS);
+      set_read_pass(shard, !model.read_pass[shard]);
+      changes++;
+      wait_cycles(random_range(20, 120));
+    end
+    stop = cycle;
+    drain(4000);
+    $display("- read_pass traffic: %0d requests, %0d changes of the bit, drained in %0d cycles",
+             model.accepted_count - start_count, changes, cycle - stop);
+    $display("- read_pass traffic: %0d READs dispatched beside an outstanding overlapping READ, %0d ahead of an older one",
+             model.reads_together, model.reads_passed);
+    page_set.delete();
+    read_percent = 0;
+    random_completion_ports = 0;
+    valid_percent = 100;
+    audit(1);
+  endtask
+
   // Run, one test after the other where +test gives a list
   initial begin
     int seed = 1;
@@ -2934,6 +3283,7 @@
     checks_on = 0;
     reset_probe = 0;
     next_tag = 0;
+    read_percent = 0;
     foreach (tag_busy[i]) tag_busy[i] = 0;
     cycle = 0;
     aclk_cycle = 0;
@@ -2996,6 +3346,8 @@
       "both_resets": fork test_both_resets(); join
       "stamp_wrap": fork test_stamp_wrap(); join
       "model_traces": fork test_model_traces(); join
+      "read_pass": fork test_read_pass(); join
+      "read_pass_traffic": fork test_read_pass_traffic(); join
       default: model.fail($sformatf("unknown test %s", tests[i]));
     endcase
 
