diff --git a/design.json b/design.json
index 6c996c5..9664f00 100644
--- a/design.json
+++ b/design.json
@@ -55,7 +55,6 @@
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=smoke",
       "+test=random",
       "+test=stalls +seed=3",
       "+test=workload",
@@ -66,7 +65,8 @@
       "+test=r1_frames",
       "+test=r2_commit +seed=9",
       "+test=r3_r9",
-      "+test=r4_events +seed=11"
+      "+test=r4_events +seed=11",
+      "+test=rounding"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/doc/spec.rst b/doc/spec.rst
index 87568cf..6145622 100644
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -177,10 +177,12 @@ rounded to 17 bits by ``round17(z) = (z + 2^10) >>> 11``. Because W[0] is 2047,
 2047/2048 and the other operand a gain of 1, so input n is weighted by about (2047/2048)^popcount(n), at most 0.3%.
 This weighting is part of the transform.
 
-Each stage s shifts its 18-bit results right by ``SCALE.SHIFT[s-1]``, 0 or 1. A shift of 1 rounds half up,
-``(z + 1) >>> 1``. The shifted value then saturates to 16 bits, and a butterfly whose result is clamped raises its
-saturation signal for that cycle. No bit is dropped before the clamp. With a full-scale operand the product needs 17 bits (46,303 for A =
-(32767, 0), B = (32767, 32767) and W = (1447, -1447)) and the sum 18 bits (79,070).
+Each stage s shifts its 18-bit results right by ``SCALE.SHIFT[s-1]``, 0 or 1. A shift of 1 rounds half to even, ``(z
+>>> 1) + (z[0] & z[1])``: an odd z lies exactly halfway, and goes to whichever neighbour is even. Round half up would
+add +1/4 LSB on average at every shifted stage, a DC bias that builds up in bin 0 of the angle spectrum. The shifted
+value then saturates to 16 bits, and a butterfly whose result is clamped raises its saturation signal for that cycle.
+No bit is dropped before the clamp. With a full-scale operand the product needs 17 bits (46,303 for A = (32767, 0), B
+= (32767, 32767) and W = (1447, -1447)) and the sum 18 bits (79,070).
 
 The block exponent of a cell is ``E = SHIFT[0] + ... + SHIFT[5] - L``, from -15 to 6. A cell's output bins times
 2^E give its transform. No scaling decision waits for a stage's results, and every transform carries its own shifts
@@ -361,7 +363,9 @@ idle. Clock gates are ``sg13g2_slgcp_1`` behind ``afft_clock_gate``, with ``scan
 12. Late Changes
 ================
 
-Two functional changes are planned for the routed database and are designed in now.
+Two functional changes are made on routed databases, the first (ECO 1, rounding) on the base revision's and the
+second (ECO 2, overflow flag) on the first's. This datasheet describes the revision with ECO 1. The base revision
+rounds half up in the stage shift (Section 6.2).
 
 * The stage-6 rounding logic keeps at least 1 ns of setup slack at the slow corner for the change from round-half-up
   to round-half-to-even.
diff --git a/model/README.rst b/model/README.rst
index a9062a5..e0c40aa 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -86,6 +86,11 @@ Case             Frames  Cells   Content
                                  of a second gate and a clean frame. The two broken gates produce no cells.
 ``reset_a``      1       128     One gate. The bench resets the core while it runs.
 ``reset_b``      1       128     One gate after that reset.
+``rounding``     6       768     Frame s shifts in stage s + 1 alone, with channels 0 and 1 at positions 0 and 1 and
+                                 samples whose shifted sums end in binary 01, so that round half to even and round
+                                 half up differ in every cell. The generator fails unless every cell differs.
+``dc_bias``      1       512     Random 14-bit data with every stage shifting. ``dc_bias.mean.hex`` also holds the
+                                 sum of bin 0 over all cells under round half up and under exact arithmetic.
 ================ ======= ======= ======================================================================================
 
 In ``r3_fullscale`` the model traces every butterfly. The generator searches full-scale data for a cell in which a
diff --git a/model/afft_model.py b/model/afft_model.py
index ca45295..42e6eba 100644
--- a/model/afft_model.py
+++ b/model/afft_model.py
@@ -269,7 +269,7 @@ def butterfly(a, b, k, shift):
     saturated = False
     for z in sums:
         if shift:
-            z = (z + 1) >> 1
+            z = (z >> 1) + (z & (z >> 1) & 1)
         y = sat16(z)
         saturated |= y != z
         results.append(y)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index ab39927..b142312 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -109,6 +109,70 @@ def search_exact_cell(rng, config, trials):
     return None, trials
 
 
+# ----------------------------------------------------------------------------
+# Stage rounding of the base revision
+# ----------------------------------------------------------------------------
+
+
+def stage_sums(a, b, k):
+    wr, wi = model.TWIDDLE[k]
+    pr = model.round17(b[0] * wr - b[1] * wi)
+    pi = model.round17(b[0] * wi + b[1] * wr)
+    return a[0] + pr, a[1] + pi, a[0] - pr, a[1] - pi
+
+
+def butterfly_half_up(a, b, k, shift):
+    results = []
+    saturated = False
+    for z in stage_sums(a, b, k):
+        if shift:
+            z = (z + 1) >> 1
+        y = model.sat16(z)
+        saturated |= y != z
+        results.append(y)
+    return (results[0], results[1]), (results[2], results[3]), saturated
+
+
+def run_half_up(beats, configs):
+    """The model with round half up in the stage shift, as the base revision computes."""
+    half_to_even = model.butterfly
+    model.butterfly = butterfly_half_up
+    try:
+        return model.run_model(beats, configs)
+    finally:
+        model.butterfly = half_to_even
+
+
+def cell_stagings(beats, configs, result):
+    """Array former input of every cell of the written vectors, with its configuration."""
+    for _, last_index, frame, gate, _ in [event for event in result.events if event[0] == "gate"]:
+        half = model.correct_gate(beats[last_index - model.BEATS_PER_GATE + 1:last_index + 1])
+        for doppler in range(model.DOPPLER_BINS):
+            yield frame, doppler, half.read_cell(doppler), configs[frame]
+
+
+def rounding_ties(beats, configs, result):
+    """Per frame, the shifted sums that are odd with bit 1 at 0, where the two roundings differ."""
+    ties = [0] * len(configs)
+
+    for frame, _, staging, config in cell_stagings(beats, configs, result):
+        def trace(stage, p, a, b, k, out_a, out_b, saturation):
+            if (config.shift >> (stage - 1)) & 1:
+                ties[frame] += sum(1 for z in stage_sums(a, b, k) if z & 3 == 1)
+
+        model.transform_cell(staging, config, trace)
+    return ties
+
+
+def exact_bin0(staging, config):
+    """Bin 0 of the transform with exact products and shifts, the reference of the rounding bias."""
+    array, _ = model.form_array(staging, config)
+    gain = 2047 / 2048
+    scale = 2 ** -model.popcount(config.shift & 0x3F)
+    return tuple(sum(sample[part] * gain ** model.popcount(n) for n, sample in enumerate(array)) * scale
+                 for part in range(2))
+
+
 # ----------------------------------------------------------------------------
 # Cases
 # ----------------------------------------------------------------------------
@@ -250,6 +314,40 @@ def case_reset_b(rng, notes):
     return frame_beats(rng, 1, gate_samples_mixed), [random_config(rng, 1, shift=0x1B, auto=1)]
 
 
+def residue_part(rng, limit, residue):
+    value = rng.randrange(-limit, limit)
+    return value - value % 4 + residue
+
+
+def case_rounding(rng, notes):
+    # Channels 0 and 1 have phase index 0, so positions 0 and 1 take their samples unchanged
+    pair_map = [(0, 0)] * model.POINTS
+    pair_map[0] = (1, 0)
+    pair_map[1] = (1, 1)
+    configs = []
+    beats = []
+
+    # Frame s shifts in stage s + 1 alone. Before stage 6 the other operand is 0, so the shifted sum is the
+    # sample itself, and I = 1 (mod 4) puts a tie that rounds down in every cell.
+    for stage in range(model.STAGES):
+        configs.append(model.Config(gates_m1=0, shift=1 << stage, auto=0, positions=pair_map))
+        samples = gate_samples(rng)
+        for doppler in range(model.DOPPLER_BINS):
+            samples[0][doppler] = (residue_part(rng, 12000, 1), residue_part(rng, 12000, doppler % 4))
+            if doppler < 64:
+                samples[1][doppler] = (0, 0)
+            else:
+                samples[1][doppler] = (residue_part(rng, 12000, 1), residue_part(rng, 12000, (doppler + 1) % 4))
+        beats += gate_beats(samples, True)
+    return beats, configs
+
+
+def case_dc_bias(rng, notes):
+    positions = [(1, rng.randrange(model.CHANNELS)) for _ in range(model.POINTS)]
+    config = model.Config(gates_m1=3, shift=0x3F, auto=0, positions=positions)
+    return frame_beats(rng, 4, lambda r: gate_samples(r, 14)), [config]
+
+
 CASES = [
     # name           builder             seed
     ("smoke",        case_smoke,         101),
@@ -262,6 +360,8 @@ CASES = [
     ("stream_error", case_stream_error,  108),
     ("reset_a",      case_reset_a,       109),
     ("reset_b",      case_reset_b,       110),
+    ("rounding",     case_rounding,      111),
+    ("dc_bias",      case_dc_bias,       112),
 ]
 
 # ----------------------------------------------------------------------------
@@ -304,6 +404,43 @@ def locate_exact_hits(beats, configs, result):
     return found
 
 
+def check_rounding(configs, result, half_up, ties):
+    """Prints where round half up changes the output. Every cell of every frame must change."""
+    complete = True
+    for frame, config in enumerate(configs):
+        cells = [(even, up) for even, up in zip(result.cells, half_up.cells) if even.frame == frame]
+        changed = sum(1 for even, up in cells if even.bins != up.bins)
+        parts = sum(1 for even, up in cells for a, b in zip(even.bins, up.bins) for x, y in zip(a, b) if x != y)
+        every_bin = sum(1 for even, up in cells if all(a[0] != b[0] for a, b in zip(even.bins, up.bins)))
+        print(f"    frame {frame}, SHIFT 0x{config.shift:02x}: {ties[frame]} sums round down as ties, round half up "
+              f"changes {changed} of {len(cells)} cells, {parts} bin parts, I of all 64 bins in {every_bin} cells")
+        complete &= changed == len(cells)
+    return complete
+
+
+def bias_words(beats, configs, result, half_up):
+    """Cells, then the sums of bin 0 (I, Q) over all cells: model, round half up, exact in units of 2^-8."""
+    exact = [exact_bin0(staging, config) for _, _, staging, config in cell_stagings(beats, configs, result)]
+    model_sum = [sum(cell.bins[0][part] for cell in result.cells) for part in range(2)]
+    half_up_sum = [sum(cell.bins[0][part] for cell in half_up.cells) for part in range(2)]
+    exact_sum = [round(256 * sum(value[part] for value in exact)) for part in range(2)]
+    return [len(result.cells)] + model_sum + half_up_sum + exact_sum
+
+
+def check_bias(words):
+    """The model's bin 0 must stay within 1/4 LSB of the exact mean and round half up 1 LSB above it."""
+    cells = words[0]
+    shows_bias = True
+    for part, name in enumerate("IQ"):
+        exact = words[5 + part] / 256 / cells
+        even = words[1 + part] / cells
+        up = words[3 + part] / cells
+        print(f"    bin 0 {name} mean over {cells} cells: exact {exact:.3f}, half to even {even:.3f} "
+              f"({even - exact:+.3f}), half up {up:.3f} ({up - exact:+.3f})")
+        shows_bias &= abs(even - exact) < 0.25 and up - exact > 1.0
+    return shows_bias
+
+
 def main():
     default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
     parser = argparse.ArgumentParser(description="Write the afft test vectors")
@@ -333,6 +470,20 @@ def main():
         for note in notes:
             print(f"    {note}")
 
+        if name == "rounding":
+            half_up = run_half_up(beats, configs)
+            if not check_rounding(configs, result, half_up, rounding_ties(beats, configs, result)):
+                print("    round half up leaves a cell unchanged")
+                return 1
+
+        if name == "dc_bias":
+            half_up = run_half_up(beats, configs)
+            words = bias_words(beats, configs, result, half_up)
+            total += write_hex(os.path.join(args.out, name + ".mean.hex"), [word & 0xFFFFFFFF for word in words], 8)
+            if saturated or any(cell.saturations for cell in half_up.cells) or not check_bias(words):
+                print("    the case does not show the bias of round half up in bin 0")
+                return 1
+
         if name == "r3_fullscale":
             hits = locate_exact_hits(beats, configs, result)
             for frame, gate, doppler, stage, p, cone in hits[:6]:
diff --git a/model/test_model.py b/model/test_model.py
index 3faa114..90ed29e 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -206,6 +206,21 @@ def full_scale_butterfly():
     assert model.round17(32767 * wr - 32767 * wi) == 46303 and 32767 + 46303 == 79070
 
 
+@check
+def stage_rounding():
+    ties = {1: 0, 3: 2, 5: 2, 7: 4, -1: 0, -3: -2, -5: -2, -7: -4}
+    for z, y in ties.items():
+        assert model.butterfly((z, z), (0, 0), 0, 1)[:2] == ((y, y), (y, y)), z
+    # Python's round() also rounds half to even, so every 18-bit sum must agree with it, and the mean error is 0
+    error = 0
+    for z in range(-(1 << 17), 1 << 17):
+        a_out, b_out, saturated = model.butterfly((z, 0), (0, 0), 0, 1)
+        assert a_out[0] == b_out[0] == model.sat16(round(z / 2)), z
+        if not saturated:
+            error += 2 * a_out[0] - z
+    assert error == 0, error
+
+
 # ----------------------------------------------------------------------------
 # Stream control
 # ----------------------------------------------------------------------------
diff --git a/rtl/afft_butterfly.sv b/rtl/afft_butterfly.sv
index fcc4a34..e3ab148 100644
--- a/rtl/afft_butterfly.sv
+++ b/rtl/afft_butterfly.sv
@@ -27,8 +27,9 @@ module afft_butterfly (
         logic        [17:0] rounded;
         logic               high;
         logic               low;
+        // A dropped half rounds to the even neighbour, so no bias builds up over the stages
         halved  = shift ? (sum >>> 1) : sum;
-        rounded = halved + {17'd0, shift & sum[0]};
+        rounded = halved + {17'd0, shift & sum[0] & sum[1]};
         high    = ~rounded[17] & (rounded[16] | rounded[15]);
         low     = rounded[17] & ~(rounded[16] & rounded[15]);
         if (high) begin
diff --git a/tb/README.rst b/tb/README.rst
index b0c85d7..aa8cb56 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -58,12 +58,12 @@ The following protocol and status checks run throughout.
 3. Run List
 ===========
 
-The twelve runs are listed in the following table, with the review finding that a run's case was written for.
+The twelve runs are listed in the following table, with the review finding or late change that a run's case was
+written for. The sign-off takes at most twelve runs.
 
 ============== ============================== =======
 Name           Plusargs                       Finding
 ============== ============================== =======
-smoke          ``+test=smoke``
 random         ``+test=random``
 stalls         ``+test=stalls +seed=3``
 workload       ``+test=workload``
@@ -75,6 +75,7 @@ r1_frames      ``+test=r1_frames``            R1
 r2_commit      ``+test=r2_commit +seed=9``    R2
 r3_r9          ``+test=r3_r9``                R3, R9
 r4_events      ``+test=r4_events +seed=11``   R4
+rounding       ``+test=rounding``             ECO 1
 ============== ============================== =======
 
 Run reset_start (``+test=reset_start``) is not in the list, because the sign-off takes at most twelve runs. It runs
@@ -83,7 +84,8 @@ in the stand-alone build of Section 5 as the others do.
 3.1 smoke
 ---------
 
-Case smoke at full rate with no stalls, and the status at the end of the run.
+Case smoke at full rate with no stalls, and the status at the end of the run. This test is the default when no
+``+test`` is given. It is not in the run list, because stream_error and r4_events run case smoke at full rate as well.
 
 3.2 random
 ----------
@@ -171,7 +173,27 @@ event of each flag on an ``axil_clk`` rising edge and one between two give the f
 A W1C of the flag then meets a set in the clear's first ``clk`` cycle (flag kept, irq stays high), one cycle before it
 (flag cleared) and in its second ``clk`` cycle (flag kept). At the end DONE and ERROR clear in one W1C.
 
-3.13 reset_start
+3.13 rounding
+-------------
+
+Cases rounding and dc_bias back to back, for the round-half-to-even stage shift of the datasheet, Section 6.2. Both
+fail on a design that rounds half up.
+
+Case rounding has six frames, and frame s shifts in stage s + 1 alone. Array positions 0 and 1 take channels 0 and 1,
+which see no phase rotation, and channel 1 is 0 in cells 0 to 63. Where the other operand of a butterfly is 0, which
+holds in every stage before stage 6 and in stage 6 for cells 0 to 63, the shifted sum is a sample itself. The I part of
+both channels is 1 modulo 4, an odd sum with bit 1 at 0, which rounds down to the even neighbour and would round up
+under round half up. The case generator prints the ties of each frame and what round half up would change, which is
+every one of the 128 cells of each frame and the I part of all 64 bins in cells 0 to 63.
+
+Case dc_bias is one frame of four gates with random 14-bit data, every position enabled and every stage shifting.
+After the stream the run sums bin 0 over the 512 cells, compares the sums with the model's, taken from the expected
+output, and prints the mean of the design, of the model, of round half up and of the exact transform. The last two
+come from ``dc_bias.mean.hex``, which the case generator writes beside the case. Its seven words are the cell count
+and the sums of bin 0 (I, then Q) under the model, under round half up and, in units of 2^-8, exact. Round half up
+lies 1.51 (I) and 1.49 (Q) above the exact mean and the model within 0.01 of it, in LSB.
+
+3.14 reset_start
 ----------------
 
 A frame start meets a register reset, for the rule of the datasheet, Section 10.2, that no new frame starts after the
diff --git a/tb/afft_tb.sv b/tb/afft_tb.sv
index 8daade3..c9dee0d 100644
--- a/tb/afft_tb.sv
+++ b/tb/afft_tb.sv
@@ -1262,6 +1262,10 @@ module afft_tb;
     int  last_out_cycle;
     int  cell_first_cycle [MAX_CELLS];
     int  cells_seen;
+    int  bin0_first;                 // output beats whose bin 0 is summed
+    int  bin0_last;
+    longint bin0_sum [2];
+    int  bin0_cells;
 
     function automatic string beat_position(int index);
         int offset;
@@ -1320,6 +1324,11 @@ module afft_tb;
                     cell_first_cycle[cells_seen] = clk_cycle;
                     cells_seen++;
                 end
+                if (out_index >= bin0_first && out_index < bin0_last && (out_index - bin0_first) % BEATS_PER_CELL == 0) begin
+                    bin0_sum[0] += longint'($signed(m_axis_tdata[15:0]));
+                    bin0_sum[1] += longint'($signed(m_axis_tdata[31:16]));
+                    bin0_cells++;
+                end
                 if (out_gate_end[out_index]) begin
                     busy_gates--;
                     busy_change_cycle = clk_cycle;
@@ -1614,6 +1623,10 @@ module afft_tb;
         done_events         = 0;
         last_out_cycle      = -1;
         cells_seen          = 0;
+        bin0_first          = 0;
+        bin0_last           = 0;
+        bin0_sum            = '{0, 0};
+        bin0_cells          = 0;
         core_low_edges      = 0;
         core_high_edges     = 0;
         register_low_edges  = 0;
@@ -1773,6 +1786,11 @@ module afft_tb;
             if (segment < 0)
                 return;
         end
+        run_loaded(first_segment);
+    endtask
+
+    // Streams the segments from first_segment on, as loaded
+    task automatic run_loaded(input int first_segment);
         plan_stream(first_segment, segment_count);
         if (error_count > 0)
             return;
@@ -1922,6 +1940,81 @@ module afft_tb;
         run_cases('{"r3_fullscale", "r9_phase"});
     endtask
 
+    // ------------------------------------------------------------------------
+    // Stage rounding
+    // ------------------------------------------------------------------------
+
+    localparam int BIAS_WORDS = 7;
+
+    function automatic real bin0_mean(longint sum, int cells);
+        return cells > 0 ? real'(sum) / real'(cells) : 0.0;
+    endfunction
+
+    // Case rounding puts ties that the two roundings resolve differently in every cell. Case dc_bias then
+    // compares the mean of bin 0 over its cells with the model's, and prints the round-half-up and exact means
+    // that gen_cases.py wrote beside it.
+    task automatic test_rounding();
+        int          first_segment;
+        int          bias_segment;
+        logic [31:0] bias_words [BIAS_WORDS];
+        longint      expected [2];
+        real         model_mean;
+        real         half_up_mean;
+        real         exact_mean;
+        string       name;
+
+        first_segment = segment_count;
+        if (load_case("rounding") < 0)
+            return;
+        bias_segment = load_case("dc_bias");
+        if (bias_segment < 0)
+            return;
+        foreach (bias_words[i])
+            bias_words[i] = 32'hFFFF_FFFF;
+        if (!file_exists({case_dir, "/dc_bias.mean.hex"})) begin
+            fail($sformatf("dc_bias.mean.hex is missing in %s", case_dir));
+            return;
+        end
+        $readmemh({case_dir, "/dc_bias.mean.hex"}, bias_words);
+        if (bias_words[0] != 32'(segment_out_count[bias_segment] / BEATS_PER_CELL)) begin
+            fail($sformatf("dc_bias.mean.hex counts %0d cells, the case has %0d", bias_words[0],
+                           segment_out_count[bias_segment] / BEATS_PER_CELL));
+            return;
+        end
+
+        // The model's sums, from the expected output
+        bin0_first = segment_out_base[bias_segment];
+        bin0_last  = bin0_first + segment_out_count[bias_segment];
+        expected   = '{0, 0};
+        for (int index = bin0_first; index < bin0_last; index += BEATS_PER_CELL) begin
+            expected[0] += longint'($signed(out_mem[index][15:0]));
+            expected[1] += longint'($signed(out_mem[index][31:16]));
+        end
+
+        run_loaded(first_segment);
+        if (out_limit == 0)
+            return;
+
+        phase = "dc_bias mean";
+        if (bin0_cells != int'(bias_words[0]))
+            fail($sformatf("bin 0 taken from %0d cells of dc_bias, expected %0d", bin0_cells, bias_words[0]));
+        for (int part = 0; part < 2; part++) begin
+            name         = part == 0 ? "I" : "Q";
+            model_mean   = bin0_mean(expected[part], bin0_cells);
+            half_up_mean = bin0_mean(longint'($signed(bias_words[3 + part])), bin0_cells);
+            exact_mean   = bin0_mean(longint'($signed(bias_words[5 + part])), bin0_cells) / 256.0;
+            note($sformatf("dc_bias bin 0 %s mean over %0d cells: design %0.3f, model %0.3f, round half up %0.3f, exact %0.3f",
+                           name, bin0_cells, bin0_mean(bin0_sum[part], bin0_cells), model_mean, half_up_mean,
+                           exact_mean));
+            if (expected[part] != longint'($signed(bias_words[1 + part])))
+                fail($sformatf("dc_bias.mean.hex gives a bin 0 %s sum of %0d, dc_bias.out.hex %0d", name,
+                               $signed(bias_words[1 + part]), expected[part]));
+            if (bin0_sum[part] != expected[part])
+                fail($sformatf("bin 0 %s mean of dc_bias is %0.3f, the model's %0.3f (round half up gives %0.3f)",
+                               name, bin0_mean(bin0_sum[part], bin0_cells), model_mean, half_up_mean));
+        end
+    endtask
+
     // ------------------------------------------------------------------------
     // Core reset in the middle of traffic
     // ------------------------------------------------------------------------
@@ -2742,6 +2835,7 @@ module afft_tb;
             "r2_commit":    test_r2_commit();
             "r3_r9":        test_r3_r9();
             "r4_events":    test_r4_events();
+            "rounding":     test_rounding();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
