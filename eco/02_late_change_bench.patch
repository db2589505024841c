--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=reset",
       "+test=registers",
       "+test=drops",
-      "+test=reset_pulses"
+      "+test=reset_pulses",
+      "+test=beyond"
     ]
   },
   "spec": "doc/interface.rst",
--- a/designs/tru_slice.json
+++ b/designs/tru_slice.json
@@ -67,7 +67,8 @@
       "+test=reset",
       "+test=registers",
       "+test=drops",
-      "+test=reset_pulses"
+      "+test=reset_pulses",
+      "+test=beyond"
     ]
   },
   "spec": "doc/interface.rst",
--- a/model/tru_model.py
+++ b/model/tru_model.py
@@ -12,6 +12,7 @@
 CODE_RESIDENT = 0b00
 CODE_FALLBACK = 0b01
 CODE_ZERO = 0b10
+CODE_BEYOND = 0b11
 
 
 # Descriptor fields
@@ -74,6 +75,11 @@
     return fractional >> 4
 
 
+def beyond_max_lod(clamp, max_lod):
+    """A missing lane whose clamp is coarser than the sampler's maximum LOD never resolves."""
+    return ceil_lod(clamp) > max_lod
+
+
 # Tile of a lane
 
 def tile_span(tex_log2, tile_log2):
@@ -103,6 +109,7 @@
     u: int
     v: int
     clamps: list          # clamp LOD (4.4) at the first sample and each reissue
+    absent: bool = False  # texture pipe reports the lane missing whatever its clamp
 
 
 @dataclass
@@ -148,20 +155,26 @@
     sample = 0
     while True:
         missing = 0
+        beyond = 0
         clamp_max = 0
         for i in range(LANES_PER_QUAD):
             if not (active >> i) & 1:
                 continue
             lane = inst.lanes[base + i]
             clamp = lane.clamps[sample]
-            if resident_at(level, clamp):
+            if not lane.absent and resident_at(level, clamp):
                 inst.data[base + i] = texel(desc.handle, lane.u, lane.v, level)
                 inst.codes[base + i] = CODE_RESIDENT if sample == 0 else CODE_FALLBACK
+                continue
+            missing |= 1 << i
+            if beyond_max_lod(clamp, desc.max_lod):
+                beyond |= 1 << i
+                inst.data[base + i] = 0
+                inst.codes[base + i] = CODE_BEYOND
             else:
-                missing |= 1 << i
                 clamp_max = max(clamp_max, clamp)
 
-        # feedback from the first return only, one record per distinct tile
+        # feedback from the first return only, one record per distinct tile, beyond lanes included
         if sample == 0 and fb_enable and missing:
             seen = []
             for i in range(LANES_PER_QUAD):
@@ -172,19 +185,21 @@
                         seen.append(tile)
                         inst.records.append((desc.handle, tile[0], tile[1], level))
 
-        if not missing:
+        # beyond lanes end here, the rest of the missing lanes decide the fallback
+        remaining = missing & ~beyond
+        if not remaining:
             return
         outcome = decide(reissue_enable, level, sample, desc.max_lod, clamp_max)
         if outcome is None:
             for i in range(LANES_PER_QUAD):
-                if (missing >> i) & 1:
+                if (remaining >> i) & 1:
                     inst.data[base + i] = 0
                     inst.codes[base + i] = CODE_ZERO
             return
         lod, final = outcome
         sample += 1
-        inst.reissues[quad].append(Reissue(lod, missing, sample, final))
-        active = missing
+        inst.reissues[quad].append(Reissue(lod, remaining, sample, final))
+        active = remaining
         level = lod
 
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -128,8 +128,12 @@
     return inst
 
 
-def random_instruction(rng, subcore, phase, handles, changing_percent=20):
-    """Random masks, levels, coordinates and residency, some of it changing between samples."""
+def random_instruction(rng, subcore, phase, handles, changing_percent=20, beyond=True):
+    """Random masks, levels, coordinates and residency, some of it changing between samples.
+
+    Without beyond, clamps are capped at the quad's maximum LOD after they are drawn, so
+    the random sequence, and every case drawn after it, stays the same.
+    """
     inst = new_instruction(rng, subcore, phase, FLAG_ORDERED if rng.random() < 0.3 else 0)
     if rng.random() < 0.2:
         geometry = random_geometry(rng)
@@ -152,6 +156,8 @@
                     clamps.append(rng.randrange(clamps[-1], 256))
                 else:
                     clamps.append(clamps[-1])
+            if not beyond:
+                clamps = [min(clamp, max_lod * 16) for clamp in clamps]
             inst.lanes[quad * 4 + i] = model.Lane(random_coordinate(rng, special),
                                                   random_coordinate(rng, special), clamps)
     return inst
@@ -255,6 +261,101 @@
     return inst
 
 
+# Lanes beyond the maximum LOD
+
+BEYOND_GEOMETRY = dict(handle=0x3B00D, tex_width_log2=10, tex_height_log2=10,
+                       tile_width_log2=7, tile_height_log2=7, sampler=0x3C1)
+
+
+def absent(clamp):
+    """A lane that the texture pipe reports missing at any level."""
+    return ("absent", clamp)
+
+
+# Each case: name, CTRL and its quads as (quad, max_lod, req_lod, lanes, codes, reissues).
+# A lane is a clamp, a clamp for each sample, absent(clamp), or None when inactive;
+# codes are in lane order and reissues are (lod, mask, final).
+BEYOND_CASES = [
+    ("one beyond lane among resident and reissued lanes", CTRL_FB | CTRL_REISSUE, [
+        (0, 6, 0x14, [0x08, 0x6A, 0x24, 0x31], "00 11 01 01", [(4, 0b1100, 0)]),
+        (3, 6, 0x1F, [0x52, 0x10, 0x2C, 0x7F], "01 00 01 11", [(6, 0b0101, 1)]),
+    ]),
+    ("every missing lane beyond", CTRL_FB | CTRL_REISSUE, [
+        (0, 3, 0x10, [0x41, 0xFF, 0x05, 0x31], "11 11 00 11", []),
+        (1, 3, 0x2A, [0x3A, 0x90, 0xFF, 0x31], "11 11 11 11", []),
+    ]),
+    ("clamp at the maximum LOD and 1/16 above it", CTRL_FB | CTRL_REISSUE, [
+        (0, 4, 0x10, [0x40, 0x41, 0x10, 0x00], "01 11 00 00", [(4, 0b0001, 1)]),
+        (1, 4, 0x40, [absent(0x40), 0x41, 0x40, 0x3F], "10 11 00 00", []),
+    ]),
+    ("maximum LOD 0", CTRL_FB | CTRL_REISSUE, [
+        (0, 0, 0x00, [0x01, absent(0x00), 0x00, 0x80], "11 10 00 11", []),
+        (1, 0, 0x2F, [0x31, 0x10, 0x20, None], "11 00 00 10", []),
+    ]),
+    ("maximum LOD 15", CTRL_FB | CTRL_REISSUE, [
+        (0, 15, 0x20, [0xF0, 0xF1, 0xFF, 0xE5], "01 11 11 01", [(15, 0b1001, 1)]),
+    ]),
+    ("beyond on a reissue result", CTRL_FB | CTRL_REISSUE, [
+        (0, 8, 0x10, [[0x35, 0x95], [0x35, 0x55], 0x10, 0x08], "11 01 00 00",
+         [(4, 0b0011, 0), (6, 0b0010, 0)]),
+        (1, 8, 0x10, [0x10, 0x00, [0x35, 0x95], 0x0C], "00 00 11 00", [(4, 0b0100, 0)]),
+    ]),
+    ("reissue disabled", CTRL_FB, [
+        (0, 8, 0x10, [0x9A, 0x35, 0x10, 0x81], "11 10 00 11", []),
+    ]),
+    ("third reissue result", CTRL_FB | CTRL_REISSUE, [
+        (0, 12, 0x00, [[0x25, 0x45, 0x65, 0xD5], [0x25, 0x45, 0x65, 0x85], 0x00, 0x00],
+         "11 10 00 00", [(3, 0b0011, 0), (5, 0b0011, 0), (7, 0b0011, 1)]),
+    ]),
+    ("predicate, counters and feedback", CTRL_FB | CTRL_REISSUE, [
+        (0, 5, 0x21, [0xC0, 0xC0, 0x44, 0x10], "11 11 01 00", [(5, 0b0100, 1)]),
+        (1, 5, 0x30, [0x60, 0x9F, 0xFF, 0x61], "11 11 11 11", []),
+    ]),
+]
+
+# tiles of the last case, so that three of its four tiles are named by beyond lanes alone
+BEYOND_TILES = {0: [(6, 1), (6, 1), (2, 2), (4, 4)], 1: [(7, 7), (7, 7), (0, 5), (0, 5)]}
+
+
+def beyond_instruction(rng, phase, quads, tiles=None):
+    inst = new_instruction(rng, phase % 4, phase, FLAG_ORDERED)
+    for quad, max_lod, req_lod, lanes, _, _ in quads:
+        active = sum(1 << i for i, lane in enumerate(lanes) if lane is not None)
+        inst.descs[quad] = make_desc(BEYOND_GEOMETRY, max_lod, req_lod, active)
+        for i, lane in enumerate(lanes):
+            if lane is None:
+                continue
+            forced = isinstance(lane, tuple)
+            clamps = lane[1] if forced else lane
+            clamps = list(clamps) if isinstance(clamps, list) else [clamps]
+            clamps += [clamps[-1]] * (4 - len(clamps))
+            # at most four tiles an instruction, which a slice holds without a drop
+            tile_x, tile_y = tiles[quad][i] if tiles else (quad, i % 2)
+            inst.lanes[quad * 4 + i] = model.Lane(coordinate_in_tile(rng, tile_x, 3),
+                                                  coordinate_in_tile(rng, tile_y, 3),
+                                                  clamps, forced)
+    return inst
+
+
+def check_beyond(instructions):
+    for inst, (name, _, quads) in zip(instructions, BEYOND_CASES):
+        for quad, _, _, _, codes, reissues in quads:
+            got = " ".join(format(code, "02b") for code in inst.codes[quad * 4:quad * 4 + 4])
+            assert got == codes, "{}: quad {} codes {}, expected {}".format(name, quad, got, codes)
+            got = [(r.lod, r.mask, r.final) for r in inst.reissues[quad]]
+            assert got == reissues, "{}: quad {} reissues {}, expected {}".format(
+                name, quad, got, reissues)
+            for lane in range(quad * 4, quad * 4 + 4):
+                if inst.codes[lane] == model.CODE_BEYOND:
+                    assert inst.data[lane] == 0 and (inst.mask >> lane) & 1
+                    assert not (model.predicate(inst) >> lane) & 1
+    last = instructions[-1]
+    assert sorted(set(last.records)) == sorted(set(
+        (BEYOND_GEOMETRY["handle"], x, y, lod) for x, y, lod in
+        [(6, 1, 2), (2, 2, 2), (7, 7, 3), (0, 5, 3)]))
+    assert len(last.records) == 4
+
+
 # Runs
 
 def run_workload(rng):
@@ -278,7 +379,7 @@
     # mixed traffic
     handles = [rng.randrange(1 << 20) for _ in range(4)]
     phases.append((CTRL_FB | CTRL_REISSUE,
-                   [random_instruction(rng, n % 4, 4, handles) for n in range(32)]))
+                   [random_instruction(rng, n % 4, 4, handles, beyond=False) for n in range(32)]))
     return phases
 
 
@@ -423,6 +524,14 @@
     ]
 
 
+def run_beyond(rng):
+    phases = []
+    for phase, (_, ctrl, quads) in enumerate(BEYOND_CASES):
+        tiles = BEYOND_TILES if phase == len(BEYOND_CASES) - 1 else None
+        phases.append((ctrl, [beyond_instruction(rng, phase, quads, tiles)]))
+    return phases
+
+
 def run_registers(rng):
     return [(CTRL_FB | CTRL_REISSUE, [two_quad_instruction(rng, 1, 0)])]
 
@@ -436,6 +545,7 @@
     "park": (run_park, 41),
     "reset": (run_reset, 51),
     "registers": (run_registers, 61),
+    "beyond": (run_beyond, 71),
 }
 
 
@@ -519,7 +629,8 @@
             for index, clamp in enumerate(lane.clamps):
                 clamps |= clamp << (8 * index)
             mask = (inst.mask >> lane_index) & 1
-            word = ((clamps << 136) | (mask << 132) | (inst.codes[lane_index] << 128)
+            word = ((clamps << 136) | (int(lane.absent) << 133) | (mask << 132)
+                    | (inst.codes[lane_index] << 128)
                     | (lane.v << 96) | (lane.u << 64) | inst.data[lane_index])
             lanes.append(hex_word(word, 42))
     write_hex(os.path.join(directory, name + ".quads.hex"), header, quads)
@@ -528,8 +639,9 @@
               [hex_word(word, 16) for word in feedback])
 
     reissues = sum(len(r) for inst in instructions for r in inst.reissues)
-    print("{}: {} phases, {} instructions, {} reissues, {} feedback tiles".format(
-        name, len(phases), len(instructions), reissues, len(feedback)))
+    beyond = sum(code == model.CODE_BEYOND for inst in instructions for code in inst.codes)
+    print("{}: {} phases, {} instructions, {} reissues, {} feedback tiles, {} lanes beyond the maximum LOD".format(
+        name, len(phases), len(instructions), reissues, len(feedback), beyond))
     return instructions
 
 
@@ -545,6 +657,11 @@
         instructions = write_run(args.out, name, phases)
         if name == "directed":
             check_straddle(instructions[0])
+        if name == "beyond":
+            check_beyond(instructions)
+        if name == "workload":
+            # keep the figures of the frozen design, which knows no beyond lane
+            assert all(code != model.CODE_BEYOND for inst in instructions for code in inst.codes)
 
 
 if __name__ == "__main__":
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -6,7 +6,7 @@
 TB_MODELS := sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv sim/fakeram_256x64.sv
 TB_FILES := tb/tru_tb_pkg.sv tb/tru_subcore_agent.sv tb/tru_tex_pipe.sv tb/tru_l1_agent.sv \
             tb/tru_cfg_master.sv tb/tru_tb.sv
-TB_RUNS := workload random:1 random:2 directed feedback park reset registers drops reset_pulses
+TB_RUNS := workload random:1 random:2 directed feedback park reset registers drops reset_pulses beyond
 TB_PERIOD_NS := 0.943
 
 .PHONY: cases bench bench-build
--- a/tb/tru_tb_pkg.sv
+++ b/tb/tru_tb_pkg.sv
@@ -11,6 +11,9 @@
   localparam int FLAG_HOLD = 2;
   localparam int FLAG_HOLD_ALL = 4;
 
+  // residency codes
+  localparam logic [1:0] CODE_BEYOND = 2'b11;
+
   // pipe return order
   localparam int ORDER_RANDOM = 0;
   localparam int ORDER_FIFO = 1;
@@ -41,8 +44,20 @@
 
   bit failed = 1'b0;
 
+  // what the bench found on the returns and saw in the register writes, per lane
+  logic         lane_beyond [MAX_INSTS*32];
+  logic [1:0]   written_code [MAX_INSTS*32];
+  logic [63:0]  written_data [MAX_INSTS*32];
+  logic [31:0]  written_pred [MAX_INSTS];
+  int           beyond_written = 0;
+
+  // The cases lie in tests/cases unless +cases names another folder, such
+  // as the patched tree's when the bench runs from the project's root.
   function automatic void load_cases(string name);
-    string prefix = {"tests/cases/", name};
+    string folder = "tests/cases";
+    string prefix;
+    void'($value$plusargs("cases=%s", folder));
+    prefix = {folder, "/", name};
     $readmemh({prefix, ".meta.hex"}, meta_words);
     $readmemh({prefix, ".insts.hex"}, inst_words);
     $readmemh({prefix, ".quads.hex"}, quad_words);
@@ -123,6 +138,10 @@
     return lane_words[inst*32+lane][136+8*sample +: 8];
   endfunction
 
+  function automatic logic lane_absent(int inst, int lane);
+    return lane_words[inst*32+lane][133];
+  endfunction
+
   function automatic logic lane_mask(int inst, int lane);
     return lane_words[inst*32+lane][132];
   endfunction
@@ -139,6 +158,11 @@
     return lane_words[inst*32+lane][63:0];
   endfunction
 
+  // A missing lane is beyond the maximum LOD when its clamp rounds up past it
+  function automatic logic beyond_max_lod(logic [7:0] clamp, logic [3:0] max_lod);
+    return ((int'(clamp) + 15) >> 4) > int'(max_lod);
+  endfunction
+
   // Texel data, the same mix as the reference model
   function automatic logic [63:0] texel(logic [19:0] handle, logic [63:0] coordinates,
                                         logic [3:0] level);
--- a/tb/tru_subcore_agent.sv
+++ b/tb/tru_subcore_agent.sv
@@ -117,12 +117,37 @@
         fail($sformatf("sub-core %0d inst %0d lane %0d: data %h, expected %h", ID, inst, lane,
                        rf_data[64*i +: 64], lane_data(inst, lane)));
       end
+
+      // lanes found beyond the maximum LOD, from the returns the bench sent
+      written_code[inst*32+lane] = rf_codes[2*i +: 2];
+      written_data[inst*32+lane] = rf_data[64*i +: 64];
+      if (lane_beyond[inst*32+lane] && rf_codes[2*i +: 2] !== CODE_BEYOND) begin
+        fail($sformatf("sub-core %0d inst %0d lane %0d: code %b for a lane beyond the maximum LOD, expected 11",
+                       ID, inst, lane, rf_codes[2*i +: 2]));
+      end
+      if (rf_codes[2*i +: 2] === CODE_BEYOND) begin
+        beyond_written++;
+        if (!lane_beyond[inst*32+lane]) begin
+          fail($sformatf("sub-core %0d inst %0d lane %0d: code 11, but no return found the lane beyond the maximum LOD",
+                         ID, inst, lane));
+        end
+        if (rf_mask[i] !== 1'b1 || rf_data[64*i +: 64] !== 64'd0) begin
+          fail($sformatf("sub-core %0d inst %0d lane %0d: code 11 with mask %0d and data %h, expected mask 1 and zero data",
+                         ID, inst, lane, rf_mask[i], rf_data[64*i +: 64]));
+        end
+      end
     end
+
     predicate = '0;
     if (rf_beat == 2'd3) begin
       for (int lane = 0; lane < 32; lane++) begin
         predicate[lane] = lane_mask(inst, lane) && !lane_code(inst, lane)[1];
+        if (written_code[inst*32+lane] === CODE_BEYOND && rf_pred[lane] !== 1'b0) begin
+          fail($sformatf("sub-core %0d inst %0d lane %0d: predicate %0d with code 11, expected 0",
+                         ID, inst, lane, rf_pred[lane]));
+        end
       end
+      written_pred[inst] = rf_pred;
     end
     if (rf_pred !== predicate) begin
       fail($sformatf("sub-core %0d inst %0d beat %0d: predicate %h, expected %h", ID, inst,
--- a/tb/tru_tex_pipe.sv
+++ b/tb/tru_tex_pipe.sv
@@ -68,6 +68,9 @@
   int          returns_sent [MAX_INSTS*8];
   longint      first_return [MAX_INSTS*8];
   int          reissues_seen [MAX_INSTS*8];
+  logic [3:0]  remaining_mask [MAX_INSTS*8];
+  logic [3:0]  remaining_lod [MAX_INSTS*8];
+  logic [8:0]  reissue_taken [MAX_INSTS*8*3];
 
   // statistics for the test program
   int          credit_count;
@@ -98,6 +101,7 @@
     int          number;
     logic [19:0] expected;
     logic [63:0] desc;
+    logic        unexpected;
     work_t       result;
     if (inst < 0) begin
       fail($sformatf("reissue for sub-core %0d slot %0d, which has no instruction", subcore, slot));
@@ -110,28 +114,48 @@
       fail($sformatf("reissue for inst %0d quad %0d, which was not issued", inst, quad));
       return;
     end
-    if (number >= 3 || !quad_reissue(inst, quad, number)[16]) begin
+    if (number >= 3) begin
       fail($sformatf("inst %0d quad %0d: reissue %0d not expected (desc %h)", inst, quad,
                      number + 1, rsq_desc));
       return;
     end
+    // Return the result of a reissue that the model does not expect, so that
+    // a run with +keep_going goes on to the lane codes.
+    unexpected = !quad_reissue(inst, quad, number)[16];
+    if (unexpected) begin
+      fail($sformatf("inst %0d quad %0d: reissue %0d not expected (desc %h)", inst, quad,
+                     number + 1, rsq_desc));
+    end
     if (returns_sent[index] != number + 1) begin
       fail($sformatf("inst %0d quad %0d: reissue %0d before the result of the last sample",
                      inst, quad, number + 1));
       return;
     end
-    expected = quad_reissue(inst, quad, number);
+    expected = unexpected ? {12'd0, rsq_desc[35:32], rsq_desc[39:36]}
+                          : quad_reissue(inst, quad, number);
     if (rsq_desc[19:0] !== desc[19:0] || rsq_desc[31:20] !== desc[63:52]
         || rsq_desc[45:42] !== desc[39:36] || rsq_desc[53:46] !== desc[47:40]) begin
       fail($sformatf("inst %0d quad %0d: reissue descriptor %h does not carry issue descriptor %h",
                      inst, quad, rsq_desc, desc));
     end
-    if (rsq_desc[35:32] !== expected[7:4] || rsq_desc[39:36] !== expected[3:0]
-        || rsq_desc[41:40] !== expected[13:12] || rsq_desc[61] !== expected[8]) begin
+    if (!unexpected && (rsq_desc[35:32] !== expected[7:4] || rsq_desc[39:36] !== expected[3:0]
+        || rsq_desc[41:40] !== expected[13:12] || rsq_desc[61] !== expected[8])) begin
       fail($sformatf("inst %0d quad %0d: reissue lod %0d mask %b number %0d final %0d, expected lod %0d mask %b number %0d final %0d",
                      inst, quad, rsq_desc[35:32], rsq_desc[39:36], rsq_desc[41:40], rsq_desc[61],
                      expected[7:4], expected[3:0], expected[13:12], expected[8]));
     end
+
+    // lanes beyond the maximum LOD on the last return stay out of the reissue
+    if (remaining_mask[index] == 4'd0) begin
+      fail($sformatf("inst %0d quad %0d: reissue %0d, but every missing lane of the last return is beyond the maximum LOD",
+                     inst, quad, number + 1));
+    end else if (rsq_desc[39:36] !== remaining_mask[index] || rsq_desc[35:32] !== remaining_lod[index]) begin
+      fail($sformatf("inst %0d quad %0d: reissue lod %0d mask %b, the missing lanes within the maximum LOD give lod %0d mask %b",
+                     inst, quad, rsq_desc[35:32], rsq_desc[39:36], remaining_lod[index],
+                     remaining_mask[index]));
+    end
+    reissue_taken[index * 3 + number] = {rsq_desc[61], rsq_desc[35:32], rsq_desc[39:36]};
+
     for (int i = 0; i < 4; i++) begin
       logic [63:0] want = expected[i] ? lane_coordinates(inst, quad * 4 + i) : 64'd0;
       if (rsq_data[64*i +: 64] !== want) begin
@@ -164,8 +188,8 @@
     result.slot = slot;
     result.quad = quad;
     result.sample = number + 1;
-    result.lod = expected[7:4];
-    result.active = expected[3:0];
+    result.lod = rsq_desc[35:32];
+    result.active = rsq_desc[39:36];
     result.ready = cycle + 1;
     result.held = 1'b0;
     result.injected = 1'b0;
@@ -184,6 +208,9 @@
     work_t entry;
     slot_inst[subcore][slot] = inst;
     last_slot[subcore] = slot;
+    for (int lane = 0; lane < 32; lane++) begin
+      lane_beyond[inst * 32 + lane] = 1'b0;
+    end
     if ((inst_flags(inst) & FLAG_HOLD) != 0) begin
       for (int q = 0; q < 8; q++) begin
         if (quad_active(inst, q) != 0) begin
@@ -198,6 +225,7 @@
       end
       returns_sent[inst * 8 + q] = 0;
       reissues_seen[inst * 8 + q] = 0;
+      remaining_mask[inst * 8 + q] = 4'd0;
       entry.inst = inst;
       entry.subcore = 2'(subcore);
       entry.slot = slot;
@@ -253,6 +281,9 @@
     resident = 4'($urandom);
     clamp = $urandom;
     if (!entry.injected) begin
+      logic [3:0] remaining = 4'd0;
+      int         clamp_max = 0;
+      int         lod;
       desc = quad_desc(entry.inst, entry.quad);
       for (int i = 0; i < 4; i++) begin
         int lane = entry.quad * 4 + i;
@@ -261,14 +292,27 @@
           continue;
         end
         lane_level = lane_clamp(entry.inst, lane, entry.sample);
-        resident[i] = ({entry.lod, 4'd0} >= lane_level);
+        resident[i] = !lane_absent(entry.inst, lane) && ({entry.lod, 4'd0} >= lane_level);
+        lane_beyond[entry.inst * 32 + lane] = !resident[i] && beyond_max_lod(lane_level, desc[39:36]);
         if (resident[i]) begin
           data[64*i +: 64] = texel(desc[19:0], lane_coordinates(entry.inst, lane), entry.lod);
         end else begin
           data[64*i +: 64] = lane_coordinates(entry.inst, lane);
           clamp[8*i +: 8] = lane_level;
+          if (!lane_beyond[entry.inst * 32 + lane]) begin
+            remaining[i] = 1'b1;
+            clamp_max = (int'(lane_level) > clamp_max) ? int'(lane_level) : clamp_max;
+          end
         end
       end
+
+      // reissue that the missing lanes within the maximum LOD call for
+      lod = (clamp_max + 15) >> 4;
+      lod = (int'(entry.lod) + 1 > lod) ? int'(entry.lod) + 1 : lod;
+      lod = (lod > int'(desc[39:36])) ? int'(desc[39:36]) : lod;
+      remaining_mask[entry.inst * 8 + entry.quad] = remaining;
+      remaining_lod[entry.inst * 8 + entry.quad] = 4'(lod);
+
       if (entry.sample == 0) begin
         first_return[entry.inst * 8 + entry.quad] = cycle + 1;
       end
--- a/tb/tru_tb.sv
+++ b/tb/tru_tb.sv
@@ -2166,6 +2166,125 @@
     reg_expect(REG_DROP_RETURN, 32'd0, "DROP_RETURN after a clearing write");
   endtask
 
+  // case, quad, codes of lanes 3 to 0, reissues and each reissue as {final, lod, mask}
+  localparam int BEYOND_CASES = 9;
+  localparam int BEYOND_QUADS = 15;
+  localparam logic [55:0] BEYOND_TABLE [BEYOND_QUADS] = '{
+    {4'd0, 4'd0, 8'b01_01_11_00, 4'd1, 12'h04C, 12'h000, 12'h000},
+    {4'd0, 4'd3, 8'b11_01_00_01, 4'd1, 12'h165, 12'h000, 12'h000},
+    {4'd1, 4'd0, 8'b11_00_11_11, 4'd0, 12'h000, 12'h000, 12'h000},
+    {4'd1, 4'd1, 8'b11_11_11_11, 4'd0, 12'h000, 12'h000, 12'h000},
+    {4'd2, 4'd0, 8'b00_00_11_01, 4'd1, 12'h141, 12'h000, 12'h000},
+    {4'd2, 4'd1, 8'b00_00_11_10, 4'd0, 12'h000, 12'h000, 12'h000},
+    {4'd3, 4'd0, 8'b11_00_10_11, 4'd0, 12'h000, 12'h000, 12'h000},
+    {4'd3, 4'd1, 8'b10_00_00_11, 4'd0, 12'h000, 12'h000, 12'h000},
+    {4'd4, 4'd0, 8'b01_11_11_01, 4'd1, 12'h1F9, 12'h000, 12'h000},
+    {4'd5, 4'd0, 8'b00_00_01_11, 4'd2, 12'h043, 12'h062, 12'h000},
+    {4'd5, 4'd1, 8'b00_11_00_00, 4'd1, 12'h044, 12'h000, 12'h000},
+    {4'd6, 4'd0, 8'b11_00_10_11, 4'd0, 12'h000, 12'h000, 12'h000},
+    {4'd7, 4'd0, 8'b00_00_10_11, 4'd3, 12'h033, 12'h053, 12'h173},
+    {4'd8, 4'd0, 8'b00_01_11_11, 4'd1, 12'h154, 12'h000, 12'h000},
+    {4'd8, 4'd1, 8'b11_11_11_11, 4'd0, 12'h000, 12'h000, 12'h000}
+  };
+  localparam string BEYOND_NAMES [BEYOND_CASES] = '{
+    "one beyond lane among resident and reissued lanes",
+    "every missing lane beyond",
+    "clamp at the maximum LOD and 1/16 above it",
+    "maximum LOD 0",
+    "maximum LOD 15",
+    "beyond on a reissue result",
+    "reissue disabled",
+    "third reissue result",
+    "predicate, counters and feedback"
+  };
+
+  // Compare the codes, predicate and reissues of one case with the table
+  function automatic int check_beyond_case(int number);
+    int inst = phase_first(number);
+    int errors = 0;
+    for (int n = 0; n < BEYOND_QUADS; n++) begin
+      logic [55:0] row = BEYOND_TABLE[n];
+      int          quad = int'(row[51:48]);
+      int          index = inst * 8 + quad;
+      string       codes = "";
+      string       reissues = "";
+      if (int'(row[55:52]) != number) begin
+        continue;
+      end
+      for (int i = 0; i < 4; i++) begin
+        int         lane = quad * 4 + i;
+        logic [1:0] want = row[40 + 2*i +: 2];
+        logic [1:0] code = written_code[inst*32+lane];
+        codes = {codes, $sformatf(" %b", code)};
+        if (code !== want || written_pred[inst][lane] !== !want[1]
+            || (want == CODE_BEYOND && written_data[inst*32+lane] !== 64'd0)) begin
+          fail($sformatf("beyond case %0d quad %0d lane %0d: code %b predicate %0d data %h, expected code %b predicate %0d",
+                         number, quad, i, code, written_pred[inst][lane],
+                         written_data[inst*32+lane], want, !want[1]));
+          errors++;
+        end
+      end
+      if (u_pipe.reissues_seen[index] != int'(row[39:36])) begin
+        fail($sformatf("beyond case %0d quad %0d: %0d reissues, expected %0d", number, quad,
+                       u_pipe.reissues_seen[index], row[39:36]));
+        errors++;
+      end
+      for (int k = 0; k < 3 && k < u_pipe.reissues_seen[index]; k++) begin
+        logic [8:0] taken = u_pipe.reissue_taken[index * 3 + k];
+        reissues = {reissues, $sformatf(", reissue %0d lod %0d mask %b final %0d", k + 1,
+                                        taken[7:4], taken[3:0], taken[8])};
+        if (k < int'(row[39:36]) && taken !== row[24 - 12*k +: 9]) begin
+          fail($sformatf("beyond case %0d quad %0d: reissue %0d lod %0d mask %b final %0d, expected lod %0d mask %b final %0d",
+                         number, quad, k + 1, taken[7:4], taken[3:0], taken[8],
+                         row[28 - 12*k +: 4], row[24 - 12*k +: 4], row[32 - 12*k]));
+          errors++;
+        end
+      end
+      $display("[%0d] beyond case %0d quad %0d: codes%s (lanes 0 to 3), predicate %b%s", now(),
+               number, quad, codes, written_pred[inst][quad*4 +: 4], reissues);
+    end
+    return errors;
+  endfunction
+
+  task automatic test_beyond();
+    int    errors;
+    int    mark;
+    int    lanes;
+    string verdict;
+    order = ORDER_FIFO;
+    for (int number = 0; number < phase_count(); number++) begin
+      @(negedge clk);
+      $display("[%0d] beyond case %0d: %s", now(), number, BEYOND_NAMES[number]);
+      mark = u_l1.entry_count;
+      lanes = beyond_written;
+      run_phase(number);
+
+      // counters: no drop, no parking, no feedback dropped or lost
+      finish_phase(number, 0, 0, 0);
+      if (step_results[0] != 0 || step_results[1] != 0) begin
+        fail($sformatf("beyond case %0d: DROP_FEEDBACK %0d and FB_LOST %0d, expected 0", number,
+                       step_results[0], step_results[1]));
+      end
+      errors = check_beyond_case(number);
+
+      // Every tile of the last case is named once, three of them by beyond lanes alone.
+      if (number == BEYOND_CASES - 1 && u_l1.entry_count - mark != 4) begin
+        fail($sformatf("beyond case %0d: %0d list entries, expected one for each of 4 tiles",
+                       number, u_l1.entry_count - mark));
+        errors++;
+      end
+      verdict = "as specified";
+      if (errors != 0) begin
+        verdict = "FAILED";
+      end
+      $display("[%0d] beyond case %0d: %0d lanes with code 11, %0d list entries, %s", now(),
+               number, beyond_written - lanes, u_l1.entry_count - mark, verdict);
+    end
+    if (phase_count() != BEYOND_CASES) begin
+      fail($sformatf("%0d beyond cases read, the table has %0d", phase_count(), BEYOND_CASES));
+    end
+  endtask
+
   // ------------------------------------------------------------------
   // Main
 
@@ -2203,6 +2322,7 @@
       "park":      test_park();
       "reset":     test_reset();
       "registers": test_registers();
+      "beyond":    test_beyond();
       default:     fail($sformatf("unknown test %s", test));
     endcase
 
@@ -2211,6 +2331,7 @@
       $display("[%0d] %0d instructions finished, %0d register-write beats, %0d reissues and %0d list entries checked, %0d register accesses",
                now(), done_total(), beats_checked[0] + beats_checked[1] + beats_checked[2] + beats_checked[3],
                u_pipe.reissues_checked, u_l1.entry_count, u_cfg.accesses);
+      $display("[%0d] %0d lanes written with code 11 (beyond the maximum LOD)", now(), beyond_written);
     end
     if (!failed) begin
       $display("BENCH PASS");
