"""Hand-checked cases of the reference model."""

import pathlib
import random
import tempfile
import unittest

from model import btl_model as model


def dr1_leaf():
    return model.dr1_tree()


class LeafCompare(unittest.TestCase):

    def lookup(self, low, high=0, range_query=False):
        tree = dr1_leaf()
        word = model.query_word(7, low, high, range_query)
        result, path = model.lookup(tree.image, tree.root, word)
        self.assertEqual(path, [2])
        return result

    def test_point_on_stored_key(self):
        result = self.lookup(40)
        self.assertEqual((result >> 16) & 0x7FFF, 0b010)
        self.assertEqual(result & 0xFF, 7)
        self.assertEqual((result >> 8) & 1, 1)
        self.assertEqual((result >> 32) & 0xFFFFFFFF, 0x400)
        self.assertEqual(result >> 96, 2)

    def test_range_high_equals_stored_key(self):
        result = self.lookup(10, 40, range_query=True)
        self.assertEqual((result >> 16) & 0x7FFF, 0b011)
        self.assertEqual((result >> 32) & 0xFFFFFFFF, 0x200)

    def test_range_low_equals_stored_key(self):
        result = self.lookup(40, 60, range_query=True)
        self.assertEqual((result >> 16) & 0x7FFF, 0b110)

    def test_point_between_keys(self):
        result = self.lookup(41)
        self.assertEqual(result, 7 | (2 << 96))

    def test_point_ignores_high_field(self):
        self.assertEqual(self.lookup(40, 20), self.lookup(40, 0))


class InnerDescent(unittest.TestCase):

    def setUp(self):
        pairs = [(key, key + 1) for key in range(10, 100, 10)]
        self.tree = model.build_tree(
            pairs, [3, 3, 3], [16],
            lambda level, index: index + 1 if level == 0 else 0,
            pinned=3, base=0)

    def test_equal_key_descends_right(self):
        word = model.query_word(1, 40)
        result, path = model.lookup(self.tree.image, 0, word)
        self.assertEqual(path, [0, 2])
        self.assertEqual((result >> 16) & 0x7FFF, 0b001)

    def test_lower_bound_ignored_in_base(self):
        word = model.query_word(1, 40, lower_bound=True)
        _, path = model.lookup(self.tree.image, 0, word)
        self.assertEqual(path, [0, 2])

    def test_lower_bound_descends_left_in_eco(self):
        word = model.query_word(1, 40, lower_bound=True)
        result, path = model.lookup(self.tree.image, 0, word, eco=True)
        self.assertEqual(path, [0, 1])
        self.assertEqual((result >> 8) & 1, 0)

    def test_range_continues(self):
        word = model.query_word(3, 20, 35, range_query=True)
        result, _ = model.lookup(self.tree.image, 0, word)
        self.assertEqual((result >> 9) & 1, 1)
        self.assertEqual((result >> 64) & 0xFFFFFFFF, 2)
        word = model.query_word(3, 70, 95, range_query=True)
        result, _ = model.lookup(self.tree.image, 0, word)
        self.assertEqual((result >> 9) & 1, 0)


def fields(result):
    return {
        "leaf": result >> 96,
        "found": (result >> 8) & 1,
        "continues": (result >> 9) & 1,
        "mask": (result >> 16) & 0x7FFF,
        "value": (result >> 32) & 0xFFFFFFFF,
        "cursor": (result >> 64) & 0xFFFFFFFF,
    }


class RepeatedKeyExample(unittest.TestCase):
    """The worked example of the interface specification, row by row."""

    # (low, high, range query): path, mask, value, continues and cursor for
    # the base revision (either bit 1) and for the ECO revision with bit 1 set
    TABLE = [
        ((30, 0, False), ([0, 1, 4], 0b011, 0x400, 0, 5),
                         ([0, 1, 3], 0b100, 0x302, 0, 4)),
        ((45, 0, False), ([0, 1, 5], 0b001, 0x500, 0, 6),
                         ([0, 1, 4], 0b000, 0x000, 0, 5)),
        ((50, 0, False), ([0, 2, 7], 0b001, 0x700, 0, 0),
                         ([0, 1, 5], 0b110, 0x501, 0, 6)),
        ((30, 30, True), ([0, 1, 4], 0b011, 0x400, 0, 5),
                         ([0, 1, 3], 0b100, 0x302, 1, 4)),
        ((45, 45, True), ([0, 1, 5], 0b001, 0x500, 0, 6),
                         ([0, 1, 4], 0b000, 0x000, 1, 5)),
        ((50, 50, True), ([0, 2, 7], 0b001, 0x700, 0, 0),
                         ([0, 1, 5], 0b110, 0x501, 1, 6)),
        ((50, 60, True), ([0, 2, 7], 0b011, 0x700, 0, 0),
                         ([0, 1, 5], 0b110, 0x501, 1, 6)),
    ]

    def setUp(self):
        self.tree = model.repeated_example_tree()

    def check_row(self, query, lower_bound, eco, row):
        low, high, range_query = query
        word = model.query_word(9, low, high, range_query, lower_bound)
        result, path = model.lookup(self.tree.image, self.tree.root, word,
                                    eco=eco)
        got = fields(result)
        route, mask, value, continues, cursor = row
        self.assertEqual(path, route)
        self.assertEqual((got["leaf"], got["mask"], got["value"],
                          got["continues"], got["cursor"], got["found"]),
                         (route[-1], mask, value, continues, cursor,
                          int(mask != 0)))
        self.assertEqual(result & 0xFF, 9)

    def test_layout(self):
        image = self.tree.image
        self.assertEqual([self.tree.leaf_keys(leaf)
                          for leaf in self.tree.leaves],
                         [[10, 20, 30], [30, 30, 40], [45, 50, 50],
                          [50, 50, 50], [50, 60, 70]])
        self.assertEqual(model.node_separator(image[0], 0), 50)
        self.assertEqual([model.node_separator(image[1], k) for k in (0, 1)],
                         [30, 45])
        self.assertEqual(model.node_separator(image[2], 0), 50)
        self.assertEqual([model.node_slot(image[0], s) for s in (0, 1)],
                         [1, 2])
        self.assertEqual([model.node_slot(image[1], s) for s in (0, 1, 2)],
                         [3, 4, 5])
        self.assertEqual([model.node_slot(image[2], s) for s in (0, 1)],
                         [6, 7])
        self.assertEqual([model.node_slot(image[leaf], 15)
                          for leaf in self.tree.leaves], [4, 5, 6, 7, 0])
        self.assertEqual(model.node_slot(image[5], 2), 0x502)

    def test_base_ignores_bit_1(self):
        for query, base, _ in self.TABLE:
            for lower_bound in (False, True):
                self.check_row(query, lower_bound, False, base)

    def test_eco_with_bit_1_clear_is_base(self):
        for query, base, _ in self.TABLE:
            self.check_row(query, False, True, base)

    def test_eco_with_bit_1_set(self):
        for query, _, eco in self.TABLE:
            self.check_row(query, True, True, eco)

    def test_interface_table(self):
        # The results table of the interface specification's example, read
        # from the document itself, against the model.
        text = pathlib.Path(__file__).parent.parent / "doc" / "interface.rst"
        table = text.read_text().split(".. list-table:: results")[1]
        table = table.split("\n\n")[1]
        cells = [line.strip().lstrip("* ").removeprefix("- ")
                 for line in table.splitlines()
                 if line.strip().startswith(("* -", "- "))]
        rows = [cells[i:i + 7] for i in range(0, len(cells), 7)][1:]
        self.assertEqual(len(rows), 14)
        for query, descent, path, mask, value, continues, cursor in rows:
            words = query.split()
            low = int(words[1])
            high = int(words[3]) if words[0] == "range" else 0
            if descent == "base":
                cases = [(False, False), (True, False), (False, True)]
            else:
                self.assertEqual(descent, "lower bound")
                cases = [(True, True)]
            row = ([int(node) for node in path.split(", ")], int(mask, 2),
                   int(value, 16) if value != "0" else 0, int(continues),
                   int(cursor))
            for lower_bound, eco in cases:
                self.check_row((low, high, words[0] == "range"), lower_bound,
                               eco, row)


class LowerBound(unittest.TestCase):
    """Lower-bound descent on the repeated-key tree of the test cases."""

    @classmethod
    def setUpClass(cls):
        cls.tree = model.repeated_tree(random.Random(5))
        cls.keys = [(key, leaf) for leaf in cls.tree.leaves
                    for key in cls.tree.leaf_keys(leaf)]

    def descend(self, low, lower_bound, eco=True):
        word = model.query_word(0, low, lower_bound=lower_bound)
        result, _ = model.lookup(self.tree.image, self.tree.root, word,
                                 eco=eco)
        return fields(result)

    def test_tree_shape(self):
        # a key over three leaves that is a root separator, and a node with
        # two equal separators
        root = self.tree.image[self.tree.root]
        root_keys = [model.node_separator(root, k)
                     for k in range(model.node_count(root))]
        spans = [len({leaf for key, leaf in self.keys if key == separator})
                 for separator in root_keys]
        self.assertGreaterEqual(max(spans), 3)
        equal = 0
        for bits in self.tree.image.values():
            if not model.node_is_leaf(bits):
                separators = [model.node_separator(bits, k)
                              for k in range(model.node_count(bits))]
                equal += sum(a == b for a, b in zip(separators,
                                                    separators[1:]))
        self.assertGreater(equal, 0)

    def test_first_occurrence(self):
        # A key whose first copy opens a leaf lands in the leaf before, not
        # found, with that leaf's cursor naming the first copy's leaf.
        leaves = self.tree.leaves
        for position, (key, leaf) in enumerate(self.keys):
            if position and self.keys[position - 1][0] == key:
                continue
            got = self.descend(key, True)
            slot = self.tree.leaf_keys(leaf).index(key)
            if slot == 0 and leaf != leaves[0]:
                self.assertEqual(got["leaf"], leaves[leaves.index(leaf) - 1])
                self.assertEqual((got["found"], got["cursor"]), (0, leaf))
            else:
                self.assertEqual(got["leaf"], leaf)
                self.assertEqual(got["mask"] & -got["mask"], 1 << slot)

    def test_last_leaf_without_bit_1(self):
        for position, (key, leaf) in enumerate(self.keys):
            after = self.keys[position + 1:position + 2]
            if after and after[0][0] == key:
                continue
            for lower_bound, eco in ((False, True), (True, False)):
                got = self.descend(key, lower_bound, eco)
                self.assertEqual(got["leaf"], leaf)
                self.assertTrue(got["found"])

    def test_lower_bound_is_in_leaf_or_next(self):
        rng = random.Random(6)
        keys = [key for key, _ in self.keys]
        for _ in range(2000):
            low = rng.choice(keys) + rng.choice([-1, 0, 0, 1])
            got = self.descend(low, True)
            index = self.tree.leaves.index(got["leaf"])
            before = [key for leaf in self.tree.leaves[:index]
                      for key in self.tree.leaf_keys(leaf)]
            self.assertTrue(all(key < low for key in before))
            bound = min(key for key in keys if key >= low)
            reached = self.tree.leaf_keys(got["leaf"])
            if bound not in reached:
                self.assertEqual(self.tree.leaf_keys(got["cursor"])[0], bound)
            if got["found"]:
                first = (got["mask"] & -got["mask"]).bit_length() - 1
                self.assertEqual(reached[first], low)
                self.assertEqual(reached.index(low), first)

    def test_case_file_mixes_both_kinds(self):
        words = model.repeated_queries(self.tree, random.Random(7))
        kinds = {(model.decode_query(word)["range"],
                  model.decode_query(word)["lower_bound"]) for word in words}
        self.assertEqual(len(kinds), 4)
        differ = [word for word in words
                  if model.lookup(self.tree.image, 0, word)[0]
                  != model.lookup(self.tree.image, 0, word, eco=True)[0]]
        self.assertGreater(len(differ), 20)


class Words(unittest.TestCase):

    def test_carry(self):
        self.assertEqual(model.carry(40, 40, 0), 0)
        self.assertEqual(model.carry(40, 40, 1), 1)
        self.assertEqual(model.carry(41, 40, 0), 1)
        self.assertEqual(model.carry(0, model.KEY_MASK, 1), 0)
        self.assertEqual(model.carry(model.KEY_MASK, 0, 0), 1)

    def test_node_layout(self):
        node = model.Node(9, True, [5, 6], [0xA, 0xB], cursor=12)
        bits = node.encode()
        self.assertEqual(bits & model.KEY_MASK, 5)
        self.assertEqual((bits >> 64) & model.KEY_MASK, 6)
        self.assertEqual((bits >> 960) & 0xFFFFFFFF, 0xA)
        self.assertEqual((bits >> (960 + 15 * 32)) & 0xFFFFFFFF, 12)
        self.assertEqual((bits >> 1472) & 0xF, 2)
        self.assertEqual((bits >> 1476) & 1, 1)

    def test_fetch_error_word(self):
        self.assertEqual(model.result_word(0x5A, mask=1, fetch_error=True),
                         0x45A)

    def test_case_files_name_their_command(self):
        with tempfile.TemporaryDirectory() as folder:
            model.write_cases(pathlib.Path(folder))
            for path in pathlib.Path(folder).iterdir():
                first = path.read_text().splitlines()[0]
                self.assertIn(model.COMMAND, first)


if __name__ == "__main__":
    unittest.main()
