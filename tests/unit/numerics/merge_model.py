# ============================================================================
# merge_model.py : cycle model of the lane merge unit
# ============================================================================

import reference as ref

QUEUE_DEPTH    = 10
PENDING_STAGES = 5


class Request:
    def __init__(self, element, ktile_first, has_products, total):
        self.element = element
        self.ktile_first = ktile_first
        self.has_products = has_products
        self.total = total


class MergeModel:
    """Cycle by cycle, as the RTL: step() gives the outputs seen in the cycle
    and then applies the clock edge that ends it."""

    def __init__(self):
        self.queue = []
        self.stages = [None] * (PENDING_STAGES + 1)
        self.memory = [None] * 64
        self.read_data = None
        self.drain_returned = False
        self.drain_data = None
        self.drain_loaded = False
        self.nan_flag = False
        self.cycle = 0
        self.held_by_drain = 0
        self.held_by_hazard = 0

    def queue_free(self):
        return QUEUE_DEPTH - len(self.queue)

    def pending_elements(self):
        elements = [entry.element for entry in self.queue]
        elements += [stage[0] for stage in self.stages[1:] if stage is not None]
        return elements

    def step(self, request, drain_read, drain_address):
        outputs = {
            "queue_free": self.queue_free(),
            "merges_pending": bool(self.queue) or any(self.stages[1:]),
            "nan_stored": self.nan_flag,
            "write": self.stages[5],
            "drain_data": self.drain_data if self.drain_loaded else None,
        }

        # issue
        head = self.queue[0] if self.queue else None
        hazard = head is not None and any(
            stage is not None and stage[0] == head.element for stage in self.stages[1:])
        pop = head is not None and (head.ktile_first or (not drain_read and not hazard))
        merge_read = pop and not head.ktile_first
        if head is not None and not pop:
            if drain_read:
                self.held_by_drain += 1
            else:
                self.held_by_hazard += 1

        read_address = None
        if drain_read:
            read_address = drain_address
        elif merge_read:
            read_address = head.element >> 1

        # clock edge, the read samples the word before this edge's write
        new_read_data = self.read_data
        if read_address is not None:
            new_read_data = self.memory[read_address]

        write = self.stages[5]
        if write is not None:
            element, word = write
            address = element >> 1
            old = self.memory[address]
            if element & 1:
                low = None if old is None else old[0]
                self.memory[address] = (low, word)
            else:
                high = None if old is None else old[1]
                self.memory[address] = (word, high)

        stage4 = self.stages[4]
        self.nan_flag = stage4 is not None and (stage4[1] >> 43) == ref.NAN
        self.stages[5] = None if stage4 is None else (stage4[0], ref.ext_to_fp32(stage4[1]))

        stage3 = self.stages[3]
        self.stages[4] = None if stage3 is None else (stage3[0], ref.ext_normalize(stage3[1]))

        stage2 = self.stages[2]
        self.stages[3] = None if stage2 is None else (stage2[0], ref.ext_align_add(stage2[1], stage2[2]))

        stage1 = self.stages[1]
        if stage1 is None:
            self.stages[2] = None
        else:
            element, ktile_first, total = stage1
            if ktile_first:
                previous = ref.EXT_ZERO
            else:
                assert self.read_data is not None, f"cycle {self.cycle}: merge reads an unwritten word"
                word = self.read_data[element & 1]
                assert word is not None, f"cycle {self.cycle}: merge reads an unwritten half"
                previous = ref.fp32_to_ext(word)
            self.stages[2] = (element, total, previous)

        self.stages[1] = (head.element, head.ktile_first, head.total) if pop else None

        if self.drain_returned:
            self.drain_data = self.read_data
        self.drain_loaded = self.drain_returned
        self.drain_returned = drain_read
        self.read_data = new_read_data

        if pop:
            self.queue.pop(0)
        if request is not None and (request.ktile_first or request.has_products):
            assert len(self.queue) < QUEUE_DEPTH, f"cycle {self.cycle}: merge queue overflow"
            self.queue.append(request)

        self.cycle += 1
        return outputs


def functional_memory(requests):
    """Stored words after the given requests in order, without timing."""
    memory = {}
    for request in requests:
        if not request.ktile_first and not request.has_products:
            continue
        stored = None if request.ktile_first else memory[request.element]
        memory[request.element] = ref.merge(request.total, stored)
    return memory
