# Pattern automaton compiler

from collections import deque

CLASSES = 24
MAX_STATES = 512
PATTERN_ENTRIES = 256
MAX_PATTERN = 32

CTRL = 0x0000
MARK_DEPTH = 0x0008
TABLES = 0x000C
CLASS_TABLE = 0x1000
PATTERN_TABLE = 0x2000
AUTOMATON = 0x4000


class Automaton:
    """Aho-Corasick automaton over byte classes, with its table images.

    Bytes that occur in no pattern share `other_class`. A value of 24 to 31
    there frees all 24 row classes for pattern bytes, because such a class
    steps the engine to state 0. Pattern lists are placed in the pattern
    table from `table_base` on, wrapping after entry 255.
    """

    def __init__(self, patterns, ids=None, other_class=0, table_base=0):
        self.patterns = [bytes(p) for p in patterns]
        self.ids = list(ids) if ids is not None else list(range(len(patterns)))
        if len(self.ids) != len(self.patterns):
            raise ValueError("one ID per pattern")
        for pattern, pid in zip(self.patterns, self.ids):
            if not 1 <= len(pattern) <= MAX_PATTERN:
                raise ValueError(f"pattern {pattern!r} is not 1 to 32 bytes")
            if not 0 <= pid <= 0xFFFF:
                raise ValueError(f"pattern ID {pid} is not 16 bits")
        self.other_class = other_class
        self._assign_classes()
        self._build()
        self._place_lists(table_base)

    def _assign_classes(self):
        used = sorted(set(b"".join(self.patterns)))
        free = [c for c in range(CLASSES) if c != self.other_class]
        if len(used) > len(free):
            raise ValueError(f"{len(used)} pattern bytes need more than "
                             f"{CLASSES} classes")
        self.classes = [self.other_class] * 256
        for byte, cls in zip(used, free):
            self.classes[byte] = cls

    def _build(self):
        # build the trie over classes
        children = [{}]
        own = [[]]
        depth = [0]
        for pattern, pid in zip(self.patterns, self.ids):
            node = 0
            for byte in pattern:
                cls = self.classes[byte]
                if cls not in children[node]:
                    children.append({})
                    own.append([])
                    depth.append(depth[node] + 1)
                    children[node][cls] = len(children) - 1
                node = children[node][cls]
            own[node].append(pid)
        if len(children) > MAX_STATES:
            raise ValueError(f"{len(children)} states exceed {MAX_STATES}")

        # number states in breadth-first order
        order = [0]
        queue = deque([0])
        while queue:
            node = queue.popleft()
            for cls in sorted(children[node]):
                order.append(children[node][cls])
                queue.append(children[node][cls])
        number = {node: i for i, node in enumerate(order)}

        # fold failure links into next states
        count = len(order)
        self.next = [[0] * CLASSES for _ in range(count)]
        self.depth = [0] * count
        self.outputs = [[] for _ in range(count)]
        fail = [0] * count
        for node in order:
            state = number[node]
            self.depth[state] = depth[node]
            self.outputs[state] = own[node] + (self.outputs[fail[state]]
                                               if state else [])
            for cls in range(CLASSES):
                child = children[node].get(cls)
                if child is None:
                    self.next[state][cls] = (self.next[fail[state]][cls]
                                             if state else 0)
                    continue
                target = number[child]
                fail[target] = self.next[fail[state]][cls] if state else 0
                self.next[state][cls] = target
        self.fail = fail
        self.states = count

        # expand rows to byte steps
        self.delta = []
        for state in range(count):
            row = self.next[state]
            self.delta.append([row[c] if c < CLASSES else 0
                               for c in self.classes])

    def _place_lists(self, base):
        self.entries = {}
        self.pointer = [0] * self.states
        placed = {}
        entry = base
        used = 0
        for state in range(self.states):
            ids = tuple(self.outputs[state])
            if not ids:
                continue
            if ids in placed:
                self.pointer[state] = placed[ids]
                continue
            placed[ids] = entry
            self.pointer[state] = entry
            chunks = [ids[i:i + 3] for i in range(0, len(ids), 3)]
            for i, chunk in enumerate(chunks):
                word = 0
                for slot, pid in enumerate(chunk):
                    word |= pid << (16 * slot)
                word |= len(chunk) << 48
                if i + 1 < len(chunks):
                    word |= 1 << 63
                self.entries[entry] = word
                entry = (entry + 1) % PATTERN_ENTRIES
                used += 1
        if used > PATTERN_ENTRIES:
            raise ValueError(f"pattern lists need {used} entries")

    @property
    def shortest(self):
        return min(len(p) for p in self.patterns)

    def row(self, state):
        value = 0
        for cls in range(CLASSES):
            value |= self.next[state][cls] << (9 * cls)
        value |= self.depth[state] << 216
        value |= self.pointer[state] << 222
        value |= int(bool(self.outputs[state])) << 230
        return value

    def list_from_table(self, state):
        """Pattern IDs of a state read back from the packed table."""
        if not self.outputs[state]:
            return []
        ids = []
        entry = self.pointer[state]
        while True:
            word = self.entries[entry]
            for slot in range((word >> 48) & 3):
                ids.append((word >> (16 * slot)) & 0xFFFF)
            if not word >> 63:
                return ids
            entry = (entry + 1) % PATTERN_ENTRIES

    def config_writes(self, mark_depth, ctrl=1):
        """AXI4-Lite writes (address, data) that load the tables and enable."""
        if not 1 <= mark_depth <= 63:
            raise ValueError("MARK_DEPTH is six bits and at least 1")
        writes = [(CLASS_TABLE + 4 * b, self.classes[b]) for b in range(256)]
        for state in range(self.states):
            row = self.row(state)
            for word in range(8):
                writes.append((AUTOMATON + 32 * state + 4 * word,
                               (row >> (32 * word)) & 0xFFFFFFFF))
        for entry, word in self.entries.items():
            writes.append((PATTERN_TABLE + 8 * entry, word & 0xFFFFFFFF))
            writes.append((PATTERN_TABLE + 8 * entry + 4, word >> 32))
        writes.append((MARK_DEPTH, mark_depth))
        writes.append((TABLES, 1))
        writes.append((CTRL, ctrl))
        return writes
