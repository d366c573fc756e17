Slice bench change for release 1.1: the checks of the waiting rule of
the interface specification, section 5.8, that release 1.0 of the slice
fails. Apply with patch -p1 on top of the 1.0-compatible waiting run
(test=waiting, seed 20) in tb/.

* 5.8's directed case: 24 held entries of a set and 38 other held reads
  leave exactly two conflict buffer entries free; reads and an eviction
  of other sets must have their first output and response in cycle 7
  after their transfer while a read of the set waits.
* The waiting read's first output and response in cycle a + 9 after the
  freeing acknowledgement in cycle a (chosen in a + 3, section 5.9's six
  cycles from choice to output), never earlier.
* The waiting read's lookups, seen as status_ce pulses through a stuck
  bit of its set: one on arrival and one, chosen in c + 3, after each
  acknowledgement in cycle c that frees a conflict buffer entry of any
  set (a read's of another set, a broadcast read's, a directory
  victim's), after which it waits again. None follows the return of its
  own reservation.
* A freeing completion at every offset d from -6 to 12 cycles of a
  read's transfer: cycle 7 for d <= -2 and d + 9 for d >= 7. In between
  each offset gives 7 (seen), d + 9 (waited) or one further cycle that
  is the same for every offset (looked up again at once), and the three
  outcomes follow in that order as d rises.
* The same lookups, one on arrival, one after a freeing in another set
  and the last after one in its own set, with the waiting read in each of
  the 16 request queue entries in turn, placed there by evictions that
  wait for a held line of another set.
* The protocol run's returned-reservation case: 63 entries in use, not
  61 or 63, because the waiting read holds no reservation.

--- a/tb/pf_slice_tb.sv
+++ b/tb/pf_slice_tb.sv
@@ -1747,9 +1747,9 @@
   endtask
 
   // A read with no eligible victim is looked up when every entry but the
-  // pair P and P+1 and the last is taken, so it reserves the pair. It may
-  // keep the pair while it waits, so the reads that follow may take the
-  // pair or wait for a release. Either way no entry may serve two lines,
+  // pair P and P+1 and the last is taken, so it reserves the pair. It
+  // gives the pair back when it decides to wait (section 5.8), so two of
+  // the reads that follow take the pair. No entry may serve two lines,
   // and once all is released the pair must be free again, because the full
   // buffer of the reservation case needs all 64 entries.
   task automatic case_returned_reservation(int pair);
@@ -1783,8 +1783,11 @@
     step(150);
     settings.completion_extra[PORT_MESH] = 0;
     settings.completion_extra[PORT_D2D]  = 0;
-    if (model.holds.size() != 61 && model.holds.size() != 63)
-      bench_fail($sformatf("%0d conflict buffer entries in use beside the waiting read, expected 61 or 63",
+    // The waiting read holds no entry and no reservation (section 5.8), so
+    // two of the reads take the three free entries down to one, and the
+    // third waits for two to be free.
+    if (model.holds.size() != 63)
+      bench_fail($sformatf("%0d conflict buffer entries in use beside the waiting read, expected 63",
                            model.holds.size()));
     wait_quiet($sformatf("reads behind the reservation of entries %0d and %0d", pair, pair + 1), 4000);
   endtask
@@ -2037,8 +2040,17 @@
     return count;
   endfunction
 
-  // A request of another set that passes a waiting read.
+  // A request of another set that passes a waiting read. The waiting read
+  // holds no reservation and is never chosen, so the request is chosen in
+  // cycle 1 and its first output is valid in cycle 7 (sections 5.8, 5.9).
   task automatic await_passing(ref_request r, string what);
+    while (r != null && cycle <= r.accepted + 8 && !(r.looked_up && r.outputs_due == 0))
+      step();
+    if (r != null && !(r.looked_up && r.outputs_due == 0 && first_output(r) == r.accepted + 7 &&
+                       r.response_valid == r.accepted + 7))
+      bench_fail($sformatf("%s: not answered in cycle 7 after its transfer beside a read that waits for a victim (first output %0d, response %0d)",
+                           what, first_output(r) < 0 ? -1 : first_output(r) - r.accepted,
+                           r.response_valid < 0 ? -1 : r.response_valid - r.accepted));
     wait_answer(r, 100, {what, ": not answered beside the waiting read"});
     if (r == null || !r.looked_up)
       return;
@@ -2046,10 +2058,15 @@
              first_output(r) - r.accepted, r.response_valid - r.accepted);
   endtask
 
-  // The read that ended its wait, released by a completion in cycle a.
+  // The read that ended its wait, released by a completion in cycle a. It
+  // is chosen in cycle a + 3, so its first output and its response, which
+  // waits for no probe, are valid in cycle a + 9, and never earlier.
   task automatic check_release(ref_request w, longint a, string what);
     if (w == null || !w.looked_up)
       return;
+    if (first_output(w) != a + 9 || w.response_valid != a + 9)
+      bench_fail($sformatf("%s: the waiting read's first output is valid in cycle a + %0d and its response in a + %0d after the freeing acknowledgement in cycle a, expected a + 9",
+                           what, first_output(w) - a, w.response_valid - a));
     $display("waiting: %s: first output in cycle a + %0d, response in cycle a + %0d", what,
              first_output(w) - a, w.response_valid - a);
   endtask
@@ -2084,7 +2101,9 @@
                            model.holds.size(), ENTRIES + others));
     stick_data(set, 0, 0, 128'h1 << 28, 128'h0);
     step(4);
-    model.ce_max += 1000;
+    // the model sees only the lookup that ends the wait; two lookups wait
+    model.ce_min += 2;
+    model.ce_max += 2;
 
     send_caught(PORT_MESH, line(set, base + 28'h200), OP_READ_SHARED, 5, 0, w);
     step(40);
@@ -2113,12 +2132,48 @@
     wait_completion(entry, cycle, a);
     wait_answer(w, 200, {what, ": the waiting read after an entry of its set was freed"});
     check_release(w, a, what);
+    check_lookups(w, c1, a, what);
 
     unstick_data(set, 0, 0);
     unpark_all();
     wait_quiet(what, 4000);
   endtask
 
+  // The waiting read is looked up three times: in cycle 1 after its
+  // transfer, and in cycles c1 + 3 and a + 3 after the two freeing
+  // completions. Each lookup of its set pulses status_ce at one distance k
+  // from its choice, taken from the first. The return of its reservations
+  // ends no wait, so there is no other pulse.
+  task automatic check_lookups(ref_request w, longint c1, longint a, string what);
+    longint first = -1;
+    longint expected[3];
+    int     count;
+    if (w == null)
+      return;
+    step(20);
+    foreach (ce_edges[i])
+      if (ce_edges[i] > w.accepted) begin
+        first = ce_edges[i];
+        break;
+      end
+    expected[0] = first;
+    expected[1] = c1 + 3 + (first - w.accepted - 1);
+    expected[2] = a + 3 + (first - w.accepted - 1);
+    count = ce_pulses(w.accepted + 1, cycle);
+    if (count != 3)
+      bench_fail($sformatf("%s: the waiting read's set was looked up %0d times, expected 3: once on arrival and once after each of the two freeing completions",
+                           what, count));
+    for (int i = 1; i < 3; i++)
+      if (ce_pulses(expected[i], expected[i]) != 1)
+        bench_fail($sformatf("%s: no lookup of the waiting read chosen in cycle %0d, 3 cycles after a freeing completion (status_ce expected in cycle %0d)",
+                             what, expected[i] - (first - w.accepted - 1), expected[i]));
+  endtask
+
+  // race outcomes so far
+  int     race_last_seen;
+  bit     race_waited;
+  longint race_again;
+
   // A completion that frees an entry of a read's full set, at every offset
   // from -6 to 12 cycles from the read's transfer: before its lookup reads
   // the holds, between that and its decision, and after it. The read is
@@ -2133,6 +2188,9 @@
       send(PORT_MESH, held_lines[i], OP_READ_SHARED, mesh_agent(i), -1, 2 * i);
     end
     wait_granted("race set held", 1000);
+    race_last_seen = -7;
+    race_waited    = 1'b0;
+    race_again     = -1;
     for (int d = -6; d <= 12; d++) begin
       bit [41:0]  x = line(set, base + 28'h100 + 28'(d + 6));
       bit [41:0]  freed = held_lines.pop_front();
@@ -2159,13 +2217,57 @@
     wait_quiet("reads with a release at every offset from their transfer", 4000);
   endtask
 
+  // Relative to the read's transfer in cycle 0, it is chosen in cycle 1.
+  // A release that its lookup sees gives the first output in cycle 7. One
+  // that comes after the holds are read and before the decision makes it
+  // look up again at once, in a cycle that is not given but is the same
+  // for every such offset. After the decision it waits, so it is chosen in
+  // d + 3 and answered in d + 9. The slice may count a release up to two
+  // cycles before the holds are read, which are read no earlier than the
+  // choice, so a release in d <= -2 is always seen. The decision precedes
+  // the output in cycle 7, so one in d >= 7 always waits. As d rises the
+  // outcomes keep the order seen, looked up again, waited.
   task automatic check_race(ref_request w, longint a, int d);
     string note = "";
+    longint t = first_output(w) - w.accepted;
     if (w.uncontended)
       note = " (uncontended: also checked by the latency assertion)";
     $display("waiting: release %0d cycles after the transfer: first output in cycle %0d, response in cycle %0d%s",
-             d, first_output(w) - w.accepted, w.response_valid - w.accepted,
+             d, t, w.response_valid - w.accepted,
              note);
+    if (w.response_valid != first_output(w))
+      bench_fail($sformatf("race read, release in cycle %0d: response in cycle %0d, first output in cycle %0d",
+                           d, w.response_valid - w.accepted, t));
+
+    // the two ends
+    if (d <= -2 && t != 7)
+      bench_fail($sformatf("race read, release in cycle %0d before its choice: first output in cycle %0d, expected 7",
+                           d, t));
+    if (d >= 7 && t != d + 9)
+      bench_fail($sformatf("race read, release in cycle %0d after its decision: first output in cycle %0d, expected %0d",
+                           d, t, d + 9));
+
+    // one value for every repeated lookup
+    if (t != 7 && t != d + 9) begin
+      if (race_again < 0)
+        race_again = t;
+      if (t != race_again || t < 7)
+        bench_fail($sformatf("race read, release in cycle %0d: first output in cycle %0d, expected 7 (seen), %0d (waited) or %0d (looked up again at once, as before)",
+                             d, t, d + 9, race_again));
+    end
+
+    // order of the outcomes
+    if (t == 7) begin
+      if (d > race_last_seen + 1)
+        bench_fail($sformatf("race read: release in cycle %0d seen by the lookup, but not in cycle %0d",
+                             d, race_last_seen + 1));
+      race_last_seen = d;
+    end
+    if (race_waited && t != d + 9)
+      bench_fail($sformatf("race read, release in cycle %0d: first output in cycle %0d, expected %0d because an earlier release waited",
+                           d, t, d + 9));
+    if (t != 7 && t == d + 9 && t != race_again)
+      race_waited = 1'b1;
   endtask
 
   // A reset while a read waits for a victim. The slice forgets the read,
@@ -2247,7 +2349,9 @@
                     port == PORT_MESH ? mesh_agent(i) : d2d_agent(i), 0, r);
         occupants.push_back(r);
       end
-      model.ce_max += 1000;
+      // the model sees only the lookup that ends the wait; two lookups wait
+      model.ce_min += 2;
+      model.ce_max += 2;
 
       send_caught(port, line(set, base + 28'h300 + 28'(k)), OP_READ_SHARED,
                   port == PORT_MESH ? 5 : 9, 0, w);
@@ -2270,6 +2374,7 @@
       wait_completion(entry, cycle, a);
       wait_answer(w, 200, {what, ": after an entry of its set was freed"});
       check_release(w, a, what);
+      check_lookups(w, c1, a, what);
 
       // the parked evictions follow the release of their line
       entry = schedule_completion(holder_port, held, cycle + 2);
@@ -2319,7 +2424,9 @@
     stick_data(set, 0, 0, 128'h1 << 28, 128'h0);
     flip_data(broken, 0, 0, (128'h1 << 1) | (128'h1 << 2));
     step(4);
-    model.ce_max += 1000;
+    // the model sees only the lookup that ends the wait; three lookups wait
+    model.ce_min += 3;
+    model.ce_max += 3;
 
     send_caught(PORT_MESH, line(set, base + 28'h300), OP_READ_SHARED, 5, 0, w);
     step(40);
@@ -2358,18 +2465,43 @@
     wait_quiet("what ends a wait", 4000);
   endtask
 
+  // The read is looked up on arrival and once after each freeing, chosen
+  // in cycles cu + 3, cv + 3 and a + 3. The broadcast read's entry wakes it
+  // as well, although it holds no directory entry. Each lookup pulses
+  // status_ce at one distance from its choice.
   task automatic check_wakes(ref_request w, longint cu, longint cv, longint a);
+    longint first = -1;
+    longint k;
     if (w == null)
       return;
     step(20);
+    foreach (ce_edges[i])
+      if (ce_edges[i] > w.accepted) begin
+        first = ce_edges[i];
+        break;
+      end
+    k = first - w.accepted - 1;
     $display("waiting: lookups of the waiting read's set after cycles %0d (broadcast read freed) %0d (victim freed) %0d (entry of the set freed): %0d, %0d, %0d",
              cu, cv, a, ce_pulses(cu, cv - 1), ce_pulses(cv, a - 1), ce_pulses(a, cycle));
+    if (ce_pulses(w.accepted + 1, cu - 1) != 1)
+      bench_fail($sformatf("the waiting read's set was looked up %0d times before any entry was freed, expected once",
+                           ce_pulses(w.accepted + 1, cu - 1)));
+    if (ce_pulses(cu, cv - 1) != 1 || ce_pulses(cu + 3 + k, cu + 3 + k) != 1)
+      bench_fail($sformatf("the waiting read was not looked up once, chosen in cycle %0d, after a broadcast read's entry was freed in cycle %0d",
+                           cu + 3, cu));
+    if (ce_pulses(cv, a - 1) != 1 || ce_pulses(cv + 3 + k, cv + 3 + k) != 1)
+      bench_fail($sformatf("the waiting read was not looked up once, chosen in cycle %0d, after a victim's entry was freed in cycle %0d",
+                           cv + 3, cv));
+    if (ce_pulses(a, cycle) != 1 || ce_pulses(a + 3 + k, a + 3 + k) != 1)
+      bench_fail($sformatf("the waiting read was not looked up once, chosen in cycle %0d, after its set's entry was freed in cycle %0d",
+                           a + 3, a));
   endtask
 
   task automatic run_waiting();
     settings.ack_any_order = 1'b0;
     set_latency(3, 6, 5, 9);
     start_up();
+    case_wait_passing(200, 38, "read waiting beside exactly two free entries");
     case_wait_passing(100, 10, "read waiting beside 30 free entries");
     case_wait_race(300);
     case_wait_wakes(320);
