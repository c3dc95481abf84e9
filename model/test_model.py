# Reference model tests

import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import clos_router  # noqa: E402
import umeara_model as model  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
CASES_W16 = Path(__file__).resolve().parents[1] / "tests" / "cases_w16"


def drive(core, rise, fall, edges, inputs=None):
    """Clock the core; seq_run is captured high on edges rise..fall-1; inputs maps edge -> (strobe, data)."""
    inputs = inputs or {}
    trace = [None]
    for edge in range(1, edges + 1):
        strobe, data = inputs.get(edge, (0, 0))
        trace.append(core.edge(rise <= edge < fall, data, strobe))
    return trace


def random_schedule(rng, window, sched_len):
    schedule = model.empty_schedule(window)
    for macro in schedule:
        for step in range(sched_len):
            macro[step] = rng.getrandbits(model.WORD_BITS)
    return schedule


def permuted(data, sources):
    return sum(((data >> source) & 1) << lane for lane, source in enumerate(sources))


def first_mismatch(actual, expected):
    """Index of the first differing entry, or None; avoids slow diffs of long lists of wide values."""
    if len(actual) != len(expected):
        return min(len(actual), len(expected))
    for index, (left, right) in enumerate(zip(actual, expected)):
        if left != right:
            return index
    return None


def landed_edges(trace):
    return [landing.edge for landing in trace[1:] if landing.enables]


class ClosRouting(unittest.TestCase):

    def test_routed_permutation_delivered(self):
        rng = random.Random(11)
        for trial in range(8):
            sources = clos_router.random_permutation(rng)
            words = clos_router.route_words(sources)
            self.assertEqual(clos_router.check_route_words(sources, words), [])
            for _ in range(4):
                data = rng.getrandbits(model.NET_BITS)
                egress = model.datapath(data, words + [0] * 6, 8)[2]
                self.assertEqual(egress, permuted(data, sources), f"permutation {trial}")
            print(f"  permutation {trial}: delivered")

    def test_routed_permutation_through_landing(self):
        rng = random.Random(12)
        schedule = model.empty_schedule(8)
        sources = []
        for step in range(3):
            sources.append(clos_router.random_permutation(rng))
            for macro, word in enumerate(clos_router.route_words(sources[-1])):
                schedule[macro][step] = word

        # Copy lane 8*(q//16) + q%8 to output q, so every lane reaches two outputs
        selects = [output % 8 for output in range(model.OUTPUTS)]
        for macro, word in zip(model.replication_macros(8), model.pack_replication_selects(selects, 8)):
            for step in range(3):
                schedule[macro][step] = word

        inputs = [(1, rng.getrandbits(model.NET_BITS)) for _ in range(3)]
        landings, _ = model.run_case(schedule, 8, 3, 0xFFFF, inputs)
        for index, (step, enables, data) in enumerate(landings):
            lanes = permuted(inputs[index][1], sources[index])
            for output in range(model.OUTPUTS):
                lane = 8 * (output // 16) + output % 8
                self.assertEqual((data >> output) & 1, (lanes >> lane) & 1, f"step {index} output {output}")
            self.assertEqual((step, enables), (index, 0xFFFF))

    def test_partial_request_completed(self):
        rng = random.Random(13)
        sources = clos_router.random_permutation(rng)
        request = [source if lane % 3 else None for lane, source in enumerate(sources)]
        selects = clos_router.route(request)
        self.assertEqual(clos_router.check_route(request, *selects), [])

    def test_check_catches_bad_route(self):
        rng = random.Random(14)
        sources = clos_router.random_permutation(rng)
        ingress, middle, egress = clos_router.route(sources)
        broken = list(egress)
        broken[37] = (broken[37] + 1) % 16
        self.assertNotEqual(clos_router.check_route(sources, ingress, middle, broken), [])

        # Swap two lanes of one egress switch, so links stay unique and only the sources are wrong
        swapped = list(egress)
        swapped[40], swapped[45] = swapped[45], swapped[40]
        problems = clos_router.check_route(sources, ingress, middle, swapped)
        self.assertEqual(len(problems), 2)
        self.assertIn("lane 40 receives", problems[0])

        with self.assertRaisesRegex(clos_router.RoutingError, "two lanes"):
            clos_router.route([0] * model.LANES)


class SelectLayout(unittest.TestCase):

    def test_switch_select_bits(self):
        # Switch 6 is field 2 of I1; output 5 selects input 9 through word bits [151:148]
        words = [0, 9 << (64 * 2 + 4 * 5), 0, 0]
        data = 1 << (16 * 6 + 9)
        self.assertEqual(model.switch_stage(data, words) & (1 << (16 * 6 + 5)), 1 << (16 * 6 + 5))
        self.assertEqual(model.unpack_switch_selects(words)[16 * 6 + 5], 9)
        self.assertEqual(model.pack_switch_selects(model.unpack_switch_selects(words)), words)

    def test_replication_select_bits(self):
        # Output 100 at W=8 uses vector bits [302:300], which are bits [46:44] of R1
        words = [0] * 6
        words[1] = 5 << 44
        selects = model.unpack_replication_selects(words, 8)
        self.assertEqual(selects[100], 5)
        self.assertEqual(sum(selects), 5)
        self.assertEqual(model.replication_lane(100, 5, 8), 8 * 6 + 5)

    def test_clos_wiring(self):
        self.assertEqual(model.transpose(1 << (16 * 2 + 5)), 1 << (16 * 5 + 2))
        rng = random.Random(15)
        vector = rng.getrandbits(256)
        self.assertEqual(model.transpose(model.transpose(vector)), vector)


class Replication(unittest.TestCase):

    def test_macro_counts(self):
        self.assertEqual([model.macro_count(window) for window in model.WINDOWS], [16, 18, 20])
        with self.assertRaises(ValueError):
            model.macro_count(2)

    def test_identity_gives_window(self):
        self.assertEqual(model.identity(8), 0x554E5801)
        self.assertEqual(model.identity(16), 0x554E5811)
        self.assertEqual(model.identity(4), 0x554E58F1)
        for window in model.WINDOWS:
            self.assertEqual(model.window_from_identity(model.identity(window)), window)
        for value in (0x554E5821, 0x554E5800, 0x004E5801):
            with self.assertRaises(ValueError):
                model.window_from_identity(value)
        print("  ID reads " + ", ".join(f"{model.identity(window):08x} at W={window}" for window in model.WINDOWS))

    def test_window_reaches_own_egress_switch(self):
        for window in model.WINDOWS:
            for cluster in range(model.CLUSTERS):
                reached = set()
                for output in range(32 * cluster, 32 * cluster + 32):
                    for select in range(window):
                        lane = model.replication_lane(output, select, window)
                        self.assertEqual(lane // 16, cluster, f"W={window} output {output}")
                        reached.add(lane)
                self.assertEqual(reached, set(range(16 * cluster, 16 * cluster + 16)))
            print(f"  W={window}: every cluster reads exactly its own egress switch")

    def test_one_hot_lane_stays_in_cluster(self):
        rng = random.Random(16)
        for window in model.WINDOWS:
            bits = model.replication_bits(window)
            for lane in rng.sample(range(model.LANES), 24):
                words = [rng.getrandbits(256) for _ in range(2 * bits)]
                selects = model.unpack_replication_selects(words, window)
                result = model.replicate(1 << lane, words, window)
                for output in range(model.OUTPUTS):
                    expected = model.replication_lane(output, selects[output], window) == lane
                    self.assertEqual((result >> output) & 1, int(expected))
                cluster = lane // 16
                self.assertEqual(result & ~(0xFFFFFFFF << (32 * cluster)), 0)


class Sequencer(unittest.TestCase):

    def test_start_offset(self):
        rng = random.Random(20)
        schedule = random_schedule(rng, 8, 4)
        core = model.UmearaCore(schedule, sched_len=4)
        rise = 5
        inputs = {rise + offset: (1, rng.getrandbits(256)) for offset in (3, 4, 5)}
        trace = drive(core, rise, rise + 2, rise + 14, inputs)

        # Land step 0 from the data captured at e + 4, five edges later
        self.assertEqual(trace[rise + 9].enables, 0xFFFF)
        self.assertEqual(trace[rise + 9].step, 0)
        words = model.step_words(schedule, 0)
        self.assertEqual(trace[rise + 9].data, model.datapath(inputs[rise + 4][1], words)[3])
        self.assertEqual(trace[rise + 8].enables, 0)
        self.assertEqual(trace[rise + 8].step, None)
        self.assertEqual(trace[rise + 10].step, 1)
        self.assertEqual(landed_edges(trace), [rise + 9, rise + 10])
        self.assertEqual(trace[rise + 2].errors, 0)
        self.assertEqual(trace[rise + 3].errors, model.ERROR_STRAY_STROBE)

    def test_sched_len_wrap(self):
        rng = random.Random(21)
        for sched_len, count in ((5, 13), (1, 4), (256, 258)):
            schedule = random_schedule(rng, 8, sched_len)
            inputs = [(1, rng.getrandbits(256)) for _ in range(count)]
            landings, _ = model.run_case(schedule, 8, sched_len, 0xFFFF, inputs)
            steps = [landing[0] for landing in landings]
            wrapped = list(range(sched_len)) * (count // sched_len + 1)
            self.assertEqual(steps, wrapped[:count])
            for index in (0, sched_len - 1, sched_len % count, count - 1):
                step = wrapped[index]
                expected = model.datapath(inputs[index][1], [macro[step] for macro in schedule], 8)[3]
                self.assertEqual(landings[index][2], expected, f"SCHED_LEN {sched_len} input {index}")
            print(f"  SCHED_LEN {sched_len}: {count} steps wrap correctly")

    def test_drain_timing(self):
        for rise, fall in ((4, 5), (4, 9), (6, 30)):
            core = model.UmearaCore(sched_len=7)
            inputs = {edge: (1, edge) for edge in range(1, fall + 20)}
            trace = drive(core, rise, fall, fall + 20, inputs)
            landings, last, busy_fall = model.landing_schedule(rise, fall, 7)
            self.assertEqual(last, fall + 8)
            self.assertEqual(landed_edges(trace), [edge for edge, _ in landings])
            self.assertEqual([trace[edge].step for edge, _ in landings], [step for _, step in landings])
            self.assertEqual(landings[-1][0], last)

            # Keep seq_busy high from the captured rise through the last landing
            busy = [edge for edge in range(rise + 1, fall + 20) if trace[edge].busy]
            self.assertEqual(busy, list(range(rise + 1, busy_fall)))
            self.assertEqual([trace[fall].running, trace[fall + 1].running], [True, False])
            self.assertEqual([trace[last - 1].draining, trace[last].draining], [True, False])
            print(f"  rise {rise}, fall {fall}: last landing {last}, seq_busy low at {busy_fall}")

    def test_stray_strobe_after_drain(self):
        core = model.UmearaCore(sched_len=7)
        rise, fall = 4, 8
        trace = drive(core, rise, fall, fall + 14, {fall + 3: (1, 1)})
        self.assertEqual(trace[fall + 3].errors, 0)
        self.assertEqual(trace[fall + 8].enables, 0xFFFF)

        core = model.UmearaCore(sched_len=7)
        trace = drive(core, rise, fall, fall + 14, {fall + 4: (1, 1)})
        self.assertEqual(trace[fall + 4].errors, model.ERROR_STRAY_STROBE)
        self.assertEqual(landed_edges(trace), [])

    def test_start_refused_while_draining(self):
        core = model.UmearaCore(sched_len=7)
        trace = drive(core, 4, 8, 8)
        trace += drive(core, 2, 30, 28)[1:]
        self.assertEqual(trace[10].errors, 0)
        self.assertEqual(trace[11].errors, model.ERROR_START_REFUSED)
        self.assertEqual([edge for edge in range(9, 37) if trace[edge].running], [])
        self.assertEqual([edge for edge in range(17, 37) if trace[edge].busy], [])
        self.assertEqual(trace[36].step, 3)

        # Start again after seq_run falls and rises while idle
        more = drive(core, 3, 5, 14)
        self.assertEqual(more[3].errors, model.ERROR_START_REFUSED)
        self.assertTrue(more[4].running)

    def test_reset_with_seq_run_high(self):
        core = model.UmearaCore(sched_len=7)
        trace = drive(core, 1, 20, 20)
        self.assertEqual([edge for edge in range(1, 21) if trace[edge].busy], [])
        self.assertEqual(trace[20].errors, 0)


class LandingOutputs(unittest.TestCase):

    def test_land_we_rule(self):
        rng = random.Random(31)
        cluster_en = 0b1010_0110_0011_1101
        schedule = random_schedule(rng, 8, 6)
        strobes = [1, 0, 1, 1, 0, 0, 1, 0]
        inputs = [(strobe, rng.getrandbits(256)) for strobe in strobes]
        landings, trace = model.run_case(schedule, 8, 6, cluster_en, inputs)
        for index, (step, enables, _) in enumerate(landings):
            self.assertEqual(enables, cluster_en if strobes[index] else 0)
            self.assertEqual(step, index % 6)

        # Disabled clusters never land
        final = trace[-1]
        for cluster in range(model.CLUSTERS):
            self.assertEqual(final.cluster(cluster) is None, not (cluster_en >> cluster) & 1)

    def test_hold_without_write_enable(self):
        rng = random.Random(32)
        schedule = random_schedule(rng, 8, 4)
        inputs = [(1, rng.getrandbits(256)), (0, rng.getrandbits(256)), (0, rng.getrandbits(256))]
        _, trace = model.run_case(schedule, 8, 4, 0x00FF, inputs, lead_in=3)
        first = 4 + model.START_OFFSET + model.LANDING_LATENCY

        # Keep land_data after a strobe-less step, update land_step
        self.assertEqual(trace[first - 1].enables, 0x00FF)
        held = trace[first - 1].data
        self.assertEqual(trace[first].data, held)
        self.assertEqual(trace[first].enables, 0)
        self.assertEqual(trace[first].step, 1)
        self.assertEqual(trace[first + 1].step, 2)
        self.assertEqual(trace[first].known, 0x00FF)

        # Hold land_step once the run has drained
        for landing in trace[first + 2:]:
            self.assertEqual((landing.step, landing.data, landing.enables), (2, held, 0))

    def test_disabled_cluster_holds_across_runs(self):
        rng = random.Random(34)
        schedule = random_schedule(rng, 8, 3)
        core = model.UmearaCore(schedule, sched_len=3)
        trace = drive(core, 2, 3, 14, {6: (1, rng.getrandbits(256))})
        before = trace[11].data
        self.assertEqual((trace[11].enables, trace[11].known), (0xFFFF, 0xFFFF))

        # Run again with clusters 8..15 disabled; they keep the first run's data
        self.assertTrue(core.write_cluster_en(0x00FF))
        data = rng.getrandbits(256)
        trace = drive(core, 2, 3, 14, {6: (1, data)})
        after = trace[11]
        self.assertEqual(after.enables, 0x00FF)
        landed = model.datapath(data, model.step_words(schedule, 0))[3]
        for cluster in range(model.CLUSTERS):
            source = landed if cluster < 8 else before
            self.assertEqual(after.cluster(cluster), (source >> (32 * cluster)) & 0xFFFFFFFF, f"cluster {cluster}")

    def test_cycle_model_matches_step_model(self):
        rng = random.Random(33)
        for window in model.WINDOWS:
            sched_len = rng.randrange(1, 12)
            cluster_en = rng.getrandbits(16)
            schedule = random_schedule(rng, window, sched_len)
            inputs = [(rng.getrandbits(1), rng.getrandbits(256)) for _ in range(30)]
            landings, _ = model.run_case(schedule, window, sched_len, cluster_en, inputs)
            expected = model.expected_landings(schedule, window, sched_len, cluster_en, inputs)
            self.assertIsNone(first_mismatch(landings, expected), f"W={window}")
            print(f"  W={window} SCHED_LEN {sched_len}: cycle and step models agree")


class Configuration(unittest.TestCase):

    def test_writes_refused_while_busy(self):
        core = model.UmearaCore(sched_len=5)
        self.assertTrue(core.write_sram(3, 7, 0x1234))
        self.assertTrue(core.write_sched_len(6))
        self.assertFalse(core.write_sched_len(0))
        self.assertFalse(core.write_sched_len(257))
        self.assertEqual(core.errors, model.ERROR_COMMIT_REFUSED)
        core.clear_errors()

        # Refuse in the start cycle, while running and while draining
        drive(core, 2, 4, 2)
        self.assertTrue(core.start_detect())
        self.assertFalse(core.write_sram(3, 7, 0))
        drive(core, 0, 0, 1)
        self.assertTrue(core.running)
        self.assertFalse(core.write_cluster_en(0))
        drive(core, 0, 0, 3)
        self.assertTrue(core.draining())
        self.assertFalse(core.write_sched_len(2))
        self.assertEqual(core.schedule[3][7], 0x1234)
        self.assertEqual((core.sched_len, core.cluster_en), (6, 0xFFFF))
        self.assertEqual(core.errors, model.ERROR_COMMIT_REFUSED)
        drive(core, 0, 0, 8)
        self.assertTrue(core.idle())
        self.assertTrue(core.write_sched_len(2))


class CommittedCases(unittest.TestCase):

    def read_hex(self, folder, name, digits):
        lines = (folder / name).read_text().splitlines()
        for line in lines:
            self.assertEqual(len(line), digits, f"{folder.name}/{name}")
        return [int(line, 16) for line in lines]

    def check_case_set(self, cases, window):
        """Replay one committed case set through the model at its window."""
        folders = [cases / "sustained", cases / "gaps"]
        macros = model.macro_count(window)
        for folder in folders:
            self.assertTrue((folder / "README.rst").is_file(), folder.name)
            params_window, sched_len, cluster_en, count = self.read_hex(folder, "params.hex", 8)
            words = self.read_hex(folder, "schedule.hex", 64)
            inputs = self.read_hex(folder, "inputs.hex", 65)
            expected = self.read_hex(folder, "expected.hex", 134)
            self.assertEqual((params_window, len(words), len(inputs), len(expected)),
                             (window, 256 * macros, count, count), f"W={window} {folder.name}")
            schedule = [words[256 * macro:256 * macro + 256] for macro in range(macros)]
            self.assertTrue(all(word == 0 for macro in schedule for word in macro[sched_len:]))

            stimulus = [(value >> 256, value & ((1 << 256) - 1)) for value in inputs]
            self.assertTrue(all(strobe in (0, 1) for strobe, _ in stimulus))
            landings = model.expected_landings(schedule, window, sched_len, cluster_en, stimulus)
            packed = [(step << 528) | (enables << 512) | data for step, enables, data in landings]
            self.assertIsNone(first_mismatch(packed, expected), f"W={window} {folder.name}")
            print(f"  W={window} {folder.name}: {count} landings match the model")

        # Check that every sustained step routes a full permutation
        sustained_len = self.read_hex(folders[0], "params.hex", 8)[1]
        schedule = [self.read_hex(folders[0], "schedule.hex", 64)[256 * m:256 * m + 256] for m in range(macros)]
        for step in range(sustained_len):
            selects = [model.unpack_switch_selects([schedule[4 * stage + r][step] for r in range(4)])
                       for stage in range(3)]
            sources = [clos_router.trace_lane(lane, *selects)[0] for lane in range(256)]
            self.assertEqual(sorted(sources), list(range(256)), f"W={window} sustained step {step}")
        return folders, macros

    def test_committed_cases(self):
        self.check_case_set(CASES, 8)

    def test_committed_cases_window_16(self):
        folders, macros = self.check_case_set(CASES_W16, 16)
        # In the sustained case, every output's select takes both ends of the window,
        # and some steps choose every lane of every window (the gaps case is random)
        for folder in folders[:1]:
            sched_len = self.read_hex(folder, "params.hex", 8)[1]
            words = self.read_hex(folder, "schedule.hex", 64)
            replication = [words[256 * macro:256 * macro + 256] for macro in model.replication_macros(16)]
            seen = [set() for _ in range(model.OUTPUTS)]
            full_steps = 0
            for step in range(sched_len):
                selects = model.unpack_replication_selects([macro[step] for macro in replication], 16)
                for output, select in enumerate(selects):
                    seen[output].add(select)
                per_cluster = [{model.replication_lane(output, selects[output], 16)
                                for output in range(32 * cluster, 32 * cluster + 32)} for cluster in range(16)]
                full_steps += all(len(lanes) == 16 for lanes in per_cluster)
            self.assertTrue(all({0, 15} <= chosen for chosen in seen), folder.name)
            self.assertGreater(full_steps, 0, folder.name)
            print(f"  W=16 {folder.name}: every output selects 0 and 15; "
                  f"{full_steps} steps use all 16 lanes of every window")

if __name__ == "__main__":
    unittest.main(verbosity=2)
