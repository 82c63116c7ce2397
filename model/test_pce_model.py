import dataclasses
import os
import pathlib
import random
import shutil
import subprocess
import sys
import tempfile
import unittest

import pce_cases
import pce_model as model
from pce_model import CompileError, Key, Prefix, Rule

MODEL = pathlib.Path(__file__).resolve().parent
CASES = MODEL.parent / "tests" / "cases"


def prefix(text):
    return model.parse_prefix(text)


def rule(index, source="0.0.0.0/0", destination="0.0.0.0/0", rank=100, action=1,
         source_ports=(0, 65535), destination_ports=(0, 65535), protocol=None, dscp=None,
         flags=0, flags_mask=0):
    return Rule(index, prefix(source), prefix(destination), source_ports, destination_ports,
                protocol, dscp, flags, flags_mask, rank, action)


# random rule lists

POOL_ROOTS = ["10.0.0.0/8", "192.168.0.0/16", "172.16.0.0/12", "0.0.0.0/1", "255.255.255.0/24"]


def random_prefix(generator, pool):
    choice = generator.random()
    if choice < 0.12:
        return Prefix(0, 0)
    if choice < 0.55 and pool:
        return generator.choice(pool)
    parent = generator.choice(pool) if pool and choice < 0.85 else Prefix(generator.getrandbits(32), 0)
    length = generator.choice([1, 4, 8, 9, 12, 13, 14, 16, 19, 20, 24, 25, 26, 30, 31, 32, 32])
    length = max(length, parent.length)
    bits = generator.getrandbits(32) & ((1 << (32 - parent.length)) - 1)
    value = (parent.value | bits) >> (32 - length) << (32 - length) if length else 0
    made = Prefix(value & 0xFFFFFFFF, length)
    pool.append(made)
    return made


def random_ports(generator):
    choice = generator.random()
    if choice < 0.4:
        return (0, 65535)
    if choice < 0.6:
        port = generator.choice([22, 53, 80, 443, 0, 65535])
        return (port, port)
    low = generator.randrange(0, 65536)
    return (low, min(65535, low + generator.choice([1, 15, 255, 1023, 20000])))


def random_rules(generator, count, address_pool=6):
    pools = {"source": [prefix(text) for text in generator.sample(POOL_ROOTS, 2)],
             "destination": [prefix(text) for text in generator.sample(POOL_ROOTS, 2)]}
    for field in pools:
        for _ in range(address_pool):
            random_prefix(generator, pools[field])
    rules = []
    for index in range(count):
        protocol = generator.choice([None, None, 6, 17, 1])
        flags_mask = generator.choice([0, 0, 0x12, 0x02, 0xFF]) if protocol == 6 else 0
        rules.append(Rule(
            index=index,
            source=generator.choice(pools["source"]) if generator.random() < 0.8 else random_prefix(generator, []),
            destination=generator.choice(pools["destination"]),
            source_ports=random_ports(generator),
            destination_ports=random_ports(generator),
            protocol=protocol,
            dscp=generator.choice([None, None, None, 0, 46]),
            flags=generator.getrandbits(8) & flags_mask,
            flags_mask=flags_mask,
            rank=generator.randrange(0, 40),
            action=generator.getrandbits(16)))
    return rules


def random_key(generator, rules):
    if rules and generator.random() < 0.7:
        chosen = generator.choice(rules)
        source = chosen.source.value | generator.getrandbits(32) & ((1 << (32 - chosen.source.length)) - 1)
        destination = chosen.destination.value | generator.getrandbits(32) & ((1 << (32 - chosen.destination.length)) - 1)
        source_port = generator.choice([chosen.source_ports[0], chosen.source_ports[1],
                                        generator.randrange(65536)])
        destination_port = generator.choice([chosen.destination_ports[0], chosen.destination_ports[1],
                                             generator.randrange(65536)])
        protocol = chosen.protocol if chosen.protocol is not None else generator.choice([6, 17, 1])
        dscp = chosen.dscp if chosen.dscp is not None and generator.random() < 0.8 else generator.randrange(64)
        flags = chosen.flags | generator.getrandbits(8) & ~chosen.flags_mask & 0xFF
        if generator.random() < 0.2:
            flags = generator.getrandbits(8)
        return Key(source, destination, source_port, destination_port, protocol, flags, dscp)
    return Key(generator.getrandbits(32), generator.getrandbits(32), generator.randrange(65536),
               generator.randrange(65536), generator.choice([6, 17, 1, 50]), generator.getrandbits(8),
               generator.randrange(64))


def load(image):
    return model.Memories(image.entries_per_set).load(model.load_writes(image))


class Checks:
    def assert_lookups(self, rules, memories, keys):
        for key in keys:
            verdict = model.lookup(memories, key)
            reference, tied = model.linear_lookup(rules, key)
            self.assertEqual((verdict.hit, verdict.priority), (reference.hit, reference.priority), key)
            if verdict.hit:
                self.assertIn(verdict.action, {rule.action for rule in tied}, key)
            self.assertEqual(verdict, reference, key)

    def assert_classes(self, image, memories):
        for part in image.slices:
            model.TransitionCheck(part.number, part.rules, part.rules, image.entries_per_set).check(memories)


# tests

class ParseTest(unittest.TestCase):
    def test_example_line(self):
        [parsed] = model.parse_rules("10.0.0.0/8 0.0.0.0/0 0-65535 80-80 6 * 0x02/0x12 100 0x0101")
        self.assertEqual(parsed.source, Prefix(0x0A000000, 8))
        self.assertEqual(parsed.destination_ports, (80, 80))
        self.assertEqual((parsed.protocol, parsed.dscp), (6, None))
        self.assertEqual((parsed.flags, parsed.flags_mask, parsed.rank, parsed.action), (2, 0x12, 100, 0x101))
        self.assertEqual(model.parse_rules(parsed.text())[0], parsed)

    def test_bad_lines(self):
        for text in ["10.0.0.1/8 0.0.0.0/0 0-1 0-1 * * 0x0/0x0 1 1",
                     "10.0.0.0/8 0.0.0.0/0 5-1 0-1 * * 0x0/0x0 1 1",
                     "10.0.0.0/8 0.0.0.0/0 0-1 0-1 * * 0x0/0x0 4096 1",
                     "10.0.0.0/33 0.0.0.0/0 0-1 0-1 * * 0x0/0x0 1 1",
                     "10.0.0.0/8 0.0.0.0/0 0-1 0-1 * 64 0x0/0x0 1 1",
                     "10.0.0.0/8 0.0.0.0/0 0-1 0-1 * * 0x0 1 1",
                     "10.0.0.0/8 0.0.0.0/0 0-1 0-1 * * 0x0/0x0 1"]:
            with self.assertRaises(model.RuleError, msg=text):
                model.parse_rules(text)


class FormatTest(unittest.TestCase):
    def test_interface_example(self):
        layout = model.build_trie([prefix("10.0.0.0/8"), prefix("10.1.0.0/16")], "example")
        entry = layout.level0[10]
        self.assertEqual(entry & 0x1FF, layout.result_index[prefix("10.0.0.0/8")] | 0x100)
        self.assertTrue(entry >> 15 & 1)
        level1 = layout.nodes[1][entry >> 9 & 0x3F]
        self.assertEqual(level1 >> 64 & ((1 << 64) - 1), 1)
        level2 = layout.nodes[2][level1 >> 128 & 0x3F]
        self.assertEqual(level2 & ((1 << 64) - 1), 1 << 4)

    def test_counts_as_stored(self):
        layout = model.build_trie([prefix("10.1.0.0/16"), prefix("10.1.128.0/17")], "counts")
        memories = model.Memories()
        for index, word in enumerate(layout.level0):
            memories.write_word(0, 0, index, word)
        for level in range(1, 5):
            for slot, word in layout.nodes[level].items():
                memories.write_word(0, level, slot, word)
        read = memories.reader(0)
        address = prefix("10.1.200.0/24").value
        self.assertEqual(model.walk(read, 0, address), layout.result_index[prefix("10.1.128.0/17")])
        node = next(iter(layout.nodes[2]))
        bumped = layout.nodes[2][node] + (3 << (144 + 7 * 0)) + (3 << (144 + 7 * 1))
        bumped += sum(3 << (144 + 7 * group) for group in (2, 3))
        memories.write_word(0, 2, node, bumped)
        self.assertEqual(model.walk(read, 0, address), layout.result_index[prefix("10.1.128.0/17")] + 3)

    def test_slash32_in_level4_external(self):
        layout = model.build_trie([prefix("10.1.2.3/32"), prefix("10.1.2.2/31")], "hosts")
        [word] = layout.nodes[4].values()
        self.assertEqual(word >> 64 & ((1 << 64) - 1), 1 << 3)
        self.assertEqual(word & ((1 << 63) - 1), 1 << (31 + 1))
        self.assertEqual(word >> 172 & 0x7F, 1)

    def test_bucket(self):
        self.assertEqual(model.bucket(0x12, 0x34), 0x12 ^ 0x43)
        self.assertEqual(model.bucket(0, 0x01), 0x10)

    def test_record_encoding(self):
        write = model.Write(memory=17, address=0x3F, word=(1 << 255) | 5, count=200, slice=6, all_slices=False)
        value = write.encode()
        self.assertLess(value, 1 << 281)
        self.assertEqual(value >> 272 & 0x1F, 17)
        self.assertEqual(value >> 277 & 7, 6)
        self.assertEqual(value >> 264 & 0xFF, 199)
        self.assertEqual(model.Write.decode(value), write)

    def test_entry_layout(self):
        entry = rule(0, source_ports=(1, 2), destination_ports=(3, 4), protocol=6, dscp=46,
                     flags=0x02, flags_mask=0x12, rank=0xABC, action=0xBEEF).entry()
        self.assertEqual(entry & 1, 1)
        self.assertEqual([entry >> 1 & 0xFFFF, entry >> 17 & 0xFFFF, entry >> 33 & 0xFFFF, entry >> 49 & 0xFFFF],
                         [1, 2, 3, 4])
        self.assertEqual((entry >> 65 & 0xFF, entry >> 73 & 1, entry >> 74 & 0x3F, entry >> 80 & 1), (6, 0, 46, 0))
        self.assertEqual((entry >> 81 & 0xFF, entry >> 89 & 0xFF), (0x02, 0x12))
        self.assertEqual((entry >> 97 & 0xFFF, entry >> 109 & 0xFFFF, entry >> 125), (0xABC, 0xBEEF, 0))

    def test_unused_memory_numbers(self):
        memories = model.Memories(8)
        for memory in (13, 14, 15, 20, 31):
            memories.apply(model.Write(memory, 0, 1, 1, 0, True))
        self.assertEqual(memories.words, [dict() for _ in range(8)])
        memories.apply(model.Write(1, 60, 7, 8, 2))
        self.assertEqual(sorted(memories.words[2]), [(1, address) for address in (0, 1, 2, 3, 60, 61, 62, 63)])


class LookupTest(Checks, unittest.TestCase):
    def test_random_lists(self):
        generator = random.Random(11)
        compiled = 0
        for trial in range(60):
            entries = (6, 8, 10)[trial % 3]
            rules = random_rules(generator, generator.randrange(8, 90))
            try:
                image = model.compile_rules(rules, entries)
            except CompileError:
                continue
            compiled += 1
            memories = load(image)
            self.assert_classes(image, memories)
            self.assert_lookups(rules, memories, [random_key(generator, rules) for _ in range(250)])
        self.assertGreater(compiled, 45)

    def test_prefix_lengths(self):
        lengths = [0, 8, 9, 31, 32]
        rules = []
        for source_length in lengths:
            for destination_length in lengths:
                rules.append(rule(len(rules),
                                  str(Prefix(0x0A800002 >> (32 - source_length) << (32 - source_length) if source_length else 0,
                                             source_length)),
                                  str(Prefix(0xC0000001 >> (32 - destination_length) << (32 - destination_length) if destination_length else 0,
                                             destination_length)),
                                  rank=200 - 5 * source_length - destination_length, action=len(rules)))
        image = model.compile_rules(rules)
        memories = load(image)
        self.assert_classes(image, memories)
        sources = [0x0A800002, 0x0A800003, 0x0A800004, 0x0A000001, 0x0B000000, 0, 0xFFFFFFFF]
        destinations = [0xC0000001, 0xC0000000, 0xC0000002, 0xC0800000, 0xC1000000, 0, 0xFFFFFFFF]
        keys = [Key(source, destination, 1, 2, 6, 0, 0) for source in sources for destination in destinations]
        self.assert_lookups(rules, memories, keys)

    def test_ties(self):
        rules = [rule(index, rank=7, action=index) for index in range(16)]
        image = model.compile_rules(rules)
        memories = load(image)
        self.assertEqual(model.lookup(memories, Key(1, 2, 3, 4, 5, 6, 7)), model.Verdict(1, 7, 0))
        rules = [rule(index, rank=7 if index in (1, 4, 9) else 9, action=index) for index in range(16)]
        memories = load(model.compile_rules(rules))
        self.assertEqual(model.lookup(memories, Key(1, 2, 3, 4, 5, 6, 7)), model.Verdict(1, 7, 1))

    def test_last_entry_of_full_set(self):
        for entries in (6, 8, 10):
            rules = [rule(8 * position, rank=position, action=position, destination_ports=(position, position))
                     for position in range(entries)]
            memories = load(model.compile_rules(rules, entries))
            last = entries - 1
            verdict = model.lookup(memories, Key(1, 2, 3, last, 5, 6, 7))
            self.assertEqual(verdict, model.Verdict(1, last, last))

    def test_unwritten_word_is_reported(self):
        rules = [rule(0, "10.0.0.0/8", "10.1.0.0/16")]
        writes = model.load_writes(model.compile_rules(rules))
        memories = model.Memories().load([write for write in writes if write.memory != 12])
        with self.assertRaises(model.UnwrittenRead):
            model.lookup(memories, Key(0x0A000001, 0x0A010001, 1, 1, 1, 1, 1))


class OverflowTest(unittest.TestCase):
    def assert_fails(self, rules, words, entries=8):
        with self.assertRaises(CompileError) as caught:
            model.compile_slice(rules, 3, entries)
        for word in words:
            self.assertIn(word, str(caught.exception))
        return caught.exception

    def test_trie_level(self):
        rules = [rule(index, f"{index}.16.0.0/12") for index in range(65)]
        self.assert_fails(rules, ["65 nodes at level 1", "more than 64"])

    def test_prefixes(self):
        rules = [rule(index, f"10.{index >> 8}.{index & 255}.0/24") for index in range(257)]
        self.assert_fails(rules, ["257 prefixes", "more than 256"])

    def test_set_count(self):
        rules = [rule(index, f"10.{index}.0.0/16", action=index) for index in range(65)]
        self.assert_fails(rules, ["66 distinct rule sets", "more than 64"])

    def test_set_size(self):
        rules = [rule(index, "10.0.0.0/8") for index in range(9)]
        self.assert_fails(rules, ["9 rules cover", "ENTRIES_PER_SET (8)"])
        model.compile_slice(rules, 3, 10)

    def test_bucket(self):
        rules = [rule(index, f"10.0.0.{index}/32", f"20.0.0.{index % 3}/32", action=index) for index in range(33)]
        self.assert_fails(rules, ["bucket 0 holds 3", "more than two"])

    def test_fitting_lists_pass(self):
        model.compile_slice([rule(index, f"{index}.16.0.0/12") for index in range(64)], 3)
        model.compile_slice([rule(index, f"10.0.0.{index}/32", f"20.0.0.{index % 3}/32") for index in range(16)], 3)


class UpdateTest(Checks, unittest.TestCase):
    def run_update(self, first, second, keys):
        image = model.compile_rules(first)
        memories = load(image)
        new_image, writes = model.plan_update(image, second)
        checks = [model.TransitionCheck(number, part_first, part_second)
                  for number, (part_first, part_second)
                  in enumerate(zip(model.slice_rules(first), model.slice_rules(second)))]
        for write in writes:
            for offset in range(write.count):
                single = model.Write(write.memory, (write.address + offset) & 0xFF, write.word, 1, write.slice)
                memories.apply(single)
                checks[write.slice].check(memories)
        self.assert_lookups(second, memories, keys)
        self.assert_classes(new_image, memories)
        return new_image, memories, writes

    def mutate(self, generator, rules):
        changed = list(rules)
        donors = random_rules(generator, 12)
        for _ in range(generator.randrange(1, 5)):
            position = generator.randrange(len(changed))
            donor = generator.choice(donors)
            choice = generator.random()
            if choice < 0.3:
                changed[position] = model.dataclasses.replace(changed[position], action=generator.getrandbits(16),
                                                              rank=generator.randrange(40))
            elif choice < 0.6:
                changed[position] = model.dataclasses.replace(donor, index=position)
            else:
                changed[position] = model.dataclasses.replace(changed[position], source=donor.source)
        for _ in range(generator.randrange(0, 4)):
            changed.append(model.dataclasses.replace(generator.choice(donors), index=len(changed)))
        return changed

    def test_random_updates(self):
        generator = random.Random(5)
        done = 0
        for trial in range(25):
            first = random_rules(generator, generator.randrange(8, 40), address_pool=4)
            second = self.mutate(generator, first)
            keys = [random_key(generator, first + second) for _ in range(150)]
            try:
                image, memories, _ = self.run_update(first, second, keys)
            except CompileError:
                continue
            done += 1
            third = self.mutate(generator, second)
            try:
                third_image, writes = model.plan_update(image, third)
            except CompileError:
                continue
            memories.load(writes)
            self.assert_lookups(third, memories, keys)
        self.assertGreater(done, 18)

    def test_empty_slices_and_other_set_sizes(self):
        first = [rule(0, "10.0.0.0/8", rank=4, action=1), rule(1, "0.0.0.0/0", "192.168.0.0/16", rank=2, action=2),
                 rule(2, "10.1.2.3/32", "192.168.1.1/32", rank=1, action=3)]
        second = first + [rule(3, "10.1.2.0/24", "0.0.0.0/0", rank=0, action=4),
                          rule(4, "0.0.0.0/0", "0.0.0.0/0", rank=9, action=5, protocol=6)]
        generator = random.Random(9)
        keys = [random_key(generator, second) for _ in range(200)]
        self.run_update(first, second, keys)
        for entries in (6, 10):
            image = model.compile_rules(first, entries)
            memories = load(image)
            _, writes = model.plan_update(image, second)
            memories.load(writes)
            self.assert_lookups(second, memories, keys)

    def test_unchanged_list_writes_nothing(self):
        rules = random_rules(random.Random(2), 20)
        _, writes = model.plan_update(model.compile_rules(rules), rules)
        self.assertEqual(writes, [])

    def test_check_sees_a_bad_order(self):
        first = [rule(0, "10.1.0.0/16", rank=3, action=1)] + [rule(index) for index in range(1, 8)]
        second = [rule(0, "10.2.0.0/16", rank=3, action=2)] + first[1:]
        memories = load(model.compile_rules(first))
        check = model.TransitionCheck(0, model.slice_rules(first)[0], model.slice_rules(second)[0])
        check.check(memories)
        with self.assertRaises(model.TransitionError):
            for write in model.load_writes(model.compile_rules(second)):
                if write.all_slices or write.slice == 0:
                    memories.apply(write)
                    check.check(memories)


class CasesTest(unittest.TestCase):
    def test_committed_cases_match(self):
        result = subprocess.run([sys.executable, str(MODEL / "pce_cases.py"), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_check_sees_an_edited_file(self):
        with tempfile.TemporaryDirectory() as folder:
            copy = pathlib.Path(folder) / "cases"
            shutil.copytree(CASES, copy)
            path = copy / "tiny.keys.hex"
            lines = path.read_text().splitlines()
            last = lines[-1]
            lines[-1] = last[:-1] + ("0" if last[-1] != "0" else "1")
            path.write_text("\n".join(lines) + "\n")
            result = subprocess.run([sys.executable, str(MODEL / "pce_cases.py"), "--check", "--cases", str(copy)],
                                    capture_output=True, text=True)
            self.assertNotEqual(result.returncode, 0)
            self.assertIn("tiny.keys.hex", result.stdout + result.stderr)

    def test_lengths_that_no_longer_decide(self):
        rules = model.read_rules(CASES / "deep_source.rules")
        keys = pce_cases.deep_keys(rules, "source", 9)
        self.assertIn((1, 19), pce_cases.decided_lengths(rules, keys, "source"))
        # the /19 rules of slice 1 stay in their sets but never win
        demoted = [dataclasses.replace(rule, rank=4095) if rule.slice == 1 and rule.source.length == 19 else rule
                   for rule in rules]
        decided = pce_cases.decided_lengths(demoted, keys, "source")
        self.assertNotIn((1, 19), decided)
        self.assertIn((1, 18), decided)


if __name__ == "__main__":
    unittest.main()
