import json
import sys

SESSIONS = 16
IDENTITY = 0x56464531
QUEUE_DEPTH = 16
SLOTS = 8

HEADER = 1
REFERENCE = 2
SLICE = 3

EMPTY = "empty"
PENDING = "pending"
DECODED = "decoded"

MALFORMED_CODE = 1
AXI_CODE = 2


# FORMATS

def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def encode_command(fields):
    value = fields.get("opcode", 1)
    value |= fields["picture"] << 8
    value |= fields.get("ref_mask", 0) << 16
    value |= fields.get("refresh_mask", 0) << 24
    value |= fields["slice_count"] << 32
    value |= fields.get("descriptor", 0) << 128
    value |= fields["record_address"] << 256
    value |= fields.get("flags", 0) << 384
    value |= fields.get("frame_number", 0) << 392
    return value.to_bytes(64, "little")


def decode_command(data):
    value = int.from_bytes(data, "little")
    return {
        "opcode": bits(value, 0, 8),
        "picture": bits(value, 8, 5),
        "ref_mask": bits(value, 16, 8),
        "refresh_mask": bits(value, 24, 8),
        "slice_count": bits(value, 32, 8),
        "descriptor": bits(value, 128, 64),
        "record_address": bits(value, 256, 40),
        "flags": bits(value, 384, 8),
        "frame_number": bits(value, 392, 16),
    }


def malformed(command):
    return (command["opcode"] != 1
            or not 1 <= command["slice_count"] <= 128
            or command["record_address"] % 16 != 0)


def encode_record(fields):
    data = bytearray(64)
    data[0:5] = fields["bitstream_address"].to_bytes(5, "little")
    data[8:12] = fields["bitstream_length"].to_bytes(4, "little")
    data[32:34] = fields["first_ctu"].to_bytes(2, "little")
    data[34] = fields["qp"]
    data[40] = fields["slice_type"]
    return bytes(data)


def decode_record(data):
    return {
        "bitstream_address": int.from_bytes(data[0:5], "little"),
        "bitstream_length": int.from_bytes(data[8:12], "little"),
        "first_ctu": int.from_bytes(data[32:34], "little"),
        "qp": data[34],
        "slice_type": data[40],
    }


# Records that a scenario asks to be generated, so that long frames fit in a
# case file.
def pattern_record(session, frame_number, index):
    return {
        "bitstream_address": 0x80_0000_0000 + (session << 28) + (frame_number << 16) + index * 0x100,
        "bitstream_length": 0x1000 + index,
        "first_ctu": 17 * index,
        "qp": (22 + index) % 52,
        "slice_type": index % 3,
    }


# WORK ITEMS

def header_item(session, command):
    value = HEADER | session << 4
    value |= (command["slice_count"] & 0xFF) << 8
    value |= command["picture"] << 16
    value |= command["ref_mask"] << 24
    value |= command["frame_number"] << 32
    value |= command["flags"] << 48
    value |= command["descriptor"] << 64
    item = {"type": "header", "session": session}
    for name in ("slice_count", "picture", "ref_mask", "frame_number", "flags", "descriptor"):
        item[name] = command[name]
    item["value"] = value
    return item


def reference_item(session, slot, picture, descriptor):
    value = REFERENCE | session << 4 | slot << 8 | picture << 16 | descriptor << 64
    return {"type": "reference", "session": session, "slot": slot, "picture": picture,
            "descriptor": descriptor, "value": value}


def slice_item(session, index, last, picture, record):
    value = SLICE | session << 4 | index << 8 | int(last) << 15 | picture << 16
    value |= record["bitstream_address"] << 24
    value |= record["bitstream_length"] << 64
    value |= record["first_ctu"] << 96
    value |= record["qp"] << 112
    value |= record["slice_type"] << 120
    item = {"type": "slice", "session": session, "index": index, "last": last, "picture": picture}
    item.update(record)
    item["value"] = value
    return item


def summary(item):
    if item["type"] == "header":
        return "H%d p%d n%d m%d" % (item["frame_number"], item["picture"],
                                    item["slice_count"], item["ref_mask"])
    if item["type"] == "reference":
        return "R%d p%d" % (item["slot"], item["picture"])
    return "S%d%s" % (item["index"], "L" if item["last"] else "")


# SESSION STATE

class Slot:
    def __init__(self):
        self.state = EMPTY
        self.picture = 0
        self.count = 0


class Frame:
    def __init__(self, session, pointer, command):
        self.session = session
        self.pointer = pointer
        self.command = command


class Session:
    def __init__(self, index):
        self.index = index
        self.ring_base = 0
        self.ring_size = 4
        self.write_pointer = 0
        self.read_pointer = 0
        self.fetch_pointer = 0
        self.writeback = 0
        self.enable = False
        self.time_slice = 0
        self.active = False
        self.draining = False
        self.error = False
        self.error_code = 0
        self.decode_error = False
        self.queue = []                  # fetched frames, oldest first
        self.slots = [Slot() for _ in range(SLOTS)]
        self.busy = set()
        self.in_cores = 0
        self.descriptors = {}
        self.writeback_pending = False
        self.items = []
        self.writebacks = []

    def idle(self):
        return not self.active and not self.draining

    def running(self):
        return self.active and not self.error

    def entries(self):
        return 1 << max(self.ring_size, 4)

    def entry_address(self, pointer):
        return self.ring_base + 64 * (pointer % self.entries())

    def empty_slots(self):
        self.slots = [Slot() for _ in range(SLOTS)]

    def status(self):
        return {"active": int(self.active), "draining": int(self.draining),
                "error": int(self.error), "error_code": self.error_code,
                "decode_error": int(self.decode_error)}


# BLOCK

class Block:
    def __init__(self, scenario):
        self.scenario = scenario
        self.memory = {}
        self.sessions = [Session(s) for s in range(SESSIONS)]
        self.axi_id = 0
        self.read_lead = 40
        self.stray_count = 0
        self.axi_error = 0
        self.first_error_seen = False
        self.read_errors = {int(str(a), 0) for a in scenario.get("read_errors", [])}
        self.write_errors = set(scenario.get("write_errors", []))
        self.halves = []                 # staged frames, oldest first
        self.turn = 0
        self.turn_valid = False
        self.turn_count = 0
        self.cores = []                  # slices in the cores, in issue order
        self.held = set(scenario.get("hold_completions", []))
        self.order = scenario.get("completion_order", "in_order")
        self.eager = scenario.get("completions", "lazy") == "eager"
        self.statuses = {}
        self.issue_order = []
        self.trace = []
        self.snapshots = []
        self.events = list(scenario.get("events", []))
        self.issued_count = [0] * SESSIONS
        self.load(scenario)

    # MEMORY

    def write_memory(self, address, data):
        for offset, byte in enumerate(data):
            self.memory[address + offset] = byte

    def read_memory(self, address, length):
        return bytes(self.memory.get(address + i, 0) for i in range(length))

    def read_fails(self, address, length):
        return any(address <= bad < address + length for bad in self.read_errors)

    def load(self, scenario):
        for entry in scenario.get("decode_status", []):
            key = (entry["session"], entry["frame"], entry["slice"])
            self.statuses[key] = entry["status"]
        for setup in scenario["sessions"]:
            s = setup["session"]
            session = self.sessions[s]
            session.ring_base = int(str(setup.get("ring_base", 0x1000_0000 + s * 0x10_0000)), 0)
            session.ring_size = setup.get("ring_size", 4)
            session.writeback = int(str(setup.get("writeback", 0x2000_0000 + s * 0x100)), 0)
            session.time_slice = setup.get("time_slice", 1)
            commands = setup.get("commands", [])
            self.write_commands(s, commands, 0)
            if setup.get("enable", True):
                self.control(s, True, session.time_slice)
            session.write_pointer = setup.get("doorbell", len(commands)) % 0x10000

    def write_commands(self, s, commands, first):
        session = self.sessions[s]
        if (first + len(commands) - session.read_pointer) % 0x10000 > session.entries():
            raise ValueError("host overruns the ring of session %d" % s)
        for number, fields in enumerate(commands, first):
            fields = dict(fields)
            fields["record_address"] = int(str(fields["record_address"]), 0)
            fields["descriptor"] = int(str(fields.get("descriptor", 0)), 0)
            self.write_memory(session.entry_address(number), encode_command(fields))
            records = fields.get("records", "pattern")
            if records == "pattern":
                records = [pattern_record(s, fields.get("frame_number", 0), i)
                           for i in range(min(fields["slice_count"], 128))]
            for i, record in enumerate(records):
                self.write_memory(fields["record_address"] + 64 * i, encode_record(record))

    # REGISTERS

    def control(self, s, enable, time_slice):
        session = self.sessions[s]
        session.time_slice = time_slice
        if enable and not session.enable:
            if session.draining:
                return
            session.enable = True
            session.active = True
            session.decode_error = False
            session.fetch_pointer = session.read_pointer
        elif not enable and session.enable:
            self.disable(s)

    def register_write(self, s, name, value):
        session = self.sessions[s] if s is not None else None
        if name == "CONTROL":
            self.control(s, bool(value & 1), (value >> 8) & 0xF)
        elif name == "WRITE_POINTER":
            session.write_pointer = value & 0xFFFF
        elif name in ("RING_BASE_LOW", "RING_BASE_HIGH", "RING_SIZE", "WRITEBACK_LOW", "WRITEBACK_HIGH"):
            if not session.idle():
                return
            if name == "RING_BASE_LOW":
                session.ring_base = (session.ring_base & ~0xFFFF_FFFF) | (value & 0xFFFF_FFC0)
            elif name == "RING_BASE_HIGH":
                session.ring_base = (session.ring_base & 0xFFFF_FFFF) | (value & 0xFF) << 32
            elif name == "RING_SIZE":
                session.ring_size = value & 0xF
            elif name == "WRITEBACK_LOW":
                session.writeback = (session.writeback & ~0xFFFF_FFFF) | (value & 0xFFFF_FFFC)
            else:
                session.writeback = (session.writeback & 0xFFFF_FFFF) | (value & 0xFF) << 32
        elif name == "STRAY_COUNT":
            self.stray_count = 0
        elif name == "AXI_ERROR":
            self.axi_error = 0
            self.first_error_seen = False
        elif name == "AXI_CONTROL":
            self.axi_id = value & 0xF
            self.read_lead = (value >> 8) & 0xFF
        else:
            raise ValueError("unknown register %s" % name)

    def note_axi_error(self, bit, s):
        if not self.first_error_seen:
            self.axi_error |= s << 4
            self.first_error_seen = True
        self.axi_error |= 1 << bit

    # SESSION STOPS

    def drop_staged(self, s):
        self.halves = [frame for frame in self.halves if frame.session != s]
        if self.turn == s:
            self.turn_valid = False

    def disable(self, s):
        session = self.sessions[s]
        self.trace.append(["disable", s])
        session.enable = False
        session.active = False
        session.draining = True
        session.error = False
        session.error_code = 0
        session.queue = []
        session.fetch_pointer = session.read_pointer
        session.empty_slots()
        self.drop_staged(s)
        self.settle(s)

    # A malformed command stops its session once it is the queue head, so
    # frames already staged still issue. A read error drops them.
    def stop(self, s, code):
        session = self.sessions[s]
        session.error = True
        session.error_code = code
        self.trace.append(["error", s, code])
        if code == AXI_CODE:
            self.drop_staged(s)

    def check_heads(self):
        for session in self.sessions:
            head = self.queue_head(session.index)
            if session.running() and head is not None and malformed(head.command):
                self.stop(session.index, MALFORMED_CODE)
                return True
        return False

    def settle(self, s):
        session = self.sessions[s]
        if session.in_cores == 0:
            session.busy = set()
        if session.draining and session.in_cores == 0 and not session.writeback_pending:
            session.draining = False

    # FETCH

    def fetch(self):
        for session in self.sessions:
            while (session.running() and session.fetch_pointer != session.write_pointer
                   and len(session.queue) < QUEUE_DEPTH):
                address = session.entry_address(session.fetch_pointer)
                if self.read_fails(address, 64):
                    self.note_axi_error(0, session.index)
                    self.stop(session.index, AXI_CODE)
                    return True
                command = decode_command(self.read_memory(address, 64))
                session.queue.append(Frame(session.index, session.fetch_pointer, command))
                session.fetch_pointer = (session.fetch_pointer + 1) & 0xFFFF
                return True
        return False

    # READINESS

    def staged(self, frame):
        return frame in self.halves

    def oldest_unissued(self, s):
        queue = self.sessions[s].queue
        return queue[0] if queue else None

    def ready(self, frame):
        session = self.sessions[frame.session]
        if not session.active or frame is not self.oldest_unissued(frame.session):
            return False
        if session.error and not (session.error_code == MALFORMED_CODE and self.staged(frame)):
            return False
        if malformed(frame.command) or frame.command["picture"] in session.busy:
            return False
        for slot in range(SLOTS):
            if frame.command["ref_mask"] >> slot & 1 and session.slots[slot].state != DECODED:
                return False
        return True

    def queue_head(self, s):
        for frame in self.sessions[s].queue:
            if not self.staged(frame):
                return frame
        return None

    def head_ready(self, s):
        head = self.queue_head(s)
        return head is not None and self.ready(head)

    # STAGING
    # The session in turn keeps naming while its oldest frame is ready and its
    # time slice lasts; then a ready queue head of the following sessions, and
    # a blocked frame only when no session has a ready one.

    def round_robin(self):
        return [(self.turn + step) % SESSIONS for step in range(1, SESSIONS + 1)]

    def stageable(self, s):
        head = self.queue_head(s)
        return head is not None and self.sessions[s].running() and not malformed(head.command)

    def stage(self):
        if len(self.halves) == 2:
            return False
        choice = None
        limit = self.sessions[self.turn].time_slice or 1
        keep = (self.turn_valid and self.stageable(self.turn)
                and self.ready(self.oldest_unissued(self.turn))
                and self.turn_count < limit)
        if keep:
            choice = self.turn
        if choice is None:
            for s in self.round_robin():
                if self.stageable(s) and self.queue_head(s) is self.oldest_unissued(s) and self.head_ready(s):
                    choice = s
                    break
        if choice is None:
            for s in self.round_robin():
                if self.stageable(s):
                    choice = s
                    break
        if choice is None:
            return False
        self.turn_count = self.turn_count + 1 if keep else 1
        self.turn = choice
        self.turn_valid = True
        frame = self.queue_head(choice)
        command = frame.command
        if self.read_fails(command["record_address"], 64 * command["slice_count"]):
            self.note_axi_error(0, choice)
            self.stop(choice, AXI_CODE)
            return True
        self.halves.append(frame)
        self.trace.append(["stage", choice, command["frame_number"], "ready" if self.ready(frame) else "blocked"])
        return True

    def give_way(self):
        if len(self.halves) < 2 or any(self.ready(frame) for frame in self.halves):
            return False
        if not any(self.head_ready(s) for s in range(SESSIONS)):
            return False
        frame = self.halves.pop()
        self.trace.append(["give_way", frame.session, frame.command["frame_number"]])
        self.turn_valid = False
        return True

    # ISSUE

    def issue(self):
        for frame in self.halves:
            if self.ready(frame):
                self.issue_frame(frame)
                return True
        return False

    def issue_frame(self, frame):
        s = frame.session
        session = self.sessions[s]
        command = frame.command
        self.halves.remove(frame)
        session.queue.remove(frame)

        # header, then references in slot order read before the refresh
        session.items.append(header_item(s, command))
        for slot in range(SLOTS):
            if command["ref_mask"] >> slot & 1:
                picture = session.slots[slot].picture
                session.items.append(reference_item(s, slot, picture, session.descriptors.get(picture, 0)))
                session.busy.add(picture)

        # refresh, descriptor, busy marks and slices owed
        picture = command["picture"]
        session.descriptors[picture] = command["descriptor"]
        session.busy.add(picture)
        for slot in range(SLOTS):
            if command["refresh_mask"] >> slot & 1:
                session.slots[slot].state = PENDING
                session.slots[slot].picture = picture
                session.slots[slot].count = command["slice_count"]
        session.in_cores += command["slice_count"]

        # slice items
        frame_index = self.issued_count[s]
        for index in range(command["slice_count"]):
            record = decode_record(self.read_memory(command["record_address"] + 64 * index, 64))
            last = index == command["slice_count"] - 1
            session.items.append(slice_item(s, index, last, picture, record))
            status = self.statuses.get((s, frame_index, index), 0)
            self.cores.append((s, picture, index, status))
        self.issued_count[s] += 1
        self.issue_order.append([s, command["frame_number"]])
        self.trace.append(["issue", s, command["frame_number"]])

        # every record has been read for splitting, so the ring entry goes back to the host
        session.read_pointer = (session.read_pointer + 1) & 0xFFFF
        session.writeback_pending = True
        if self.eager:
            while self.complete_one():
                pass

    # COMPLETIONS

    def complete(self, s, picture, index, status):
        if s >= SESSIONS or self.sessions[s].in_cores == 0:
            self.stray_count = min(self.stray_count + 1, 0xFFFF)
            self.trace.append(["stray", s, picture])
            return
        self.trace.append(["complete", s, picture])
        session = self.sessions[s]
        session.in_cores -= 1
        if status:
            session.decode_error = True
        for slot in session.slots:
            if slot.state == PENDING and slot.picture == picture:
                slot.count -= 1
                if slot.count == 0:
                    slot.state = DECODED
        self.settle(s)

    def complete_one(self):
        waiting = [c for c in self.cores if c[0] not in self.held]
        if not waiting:
            return False
        chosen = waiting[0] if self.order == "in_order" else waiting[-1]
        self.cores.remove(chosen)
        self.complete(*chosen)
        return True

    # WRITE-BACK
    # One write at a time, carrying the newest pointer of its session.

    def write_back(self):
        for session in self.sessions:
            if session.writeback_pending:
                session.writeback_pending = False
                if session.index in self.write_errors:
                    self.note_axi_error(1, session.index)
                else:
                    session.writebacks.append(session.read_pointer)
                self.settle(session.index)
                return True
        return False

    # HOST EVENTS

    def fire(self, event):
        action = event["action"]
        s = event.get("session")
        if action == "disable":
            self.register_write(s, "CONTROL", self.sessions[s].time_slice << 8)
        elif action == "enable":
            self.register_write(s, "CONTROL", 1 | self.sessions[s].time_slice << 8)
        elif action == "write":
            self.register_write(s, event["register"], int(str(event["value"]), 0))
        elif action == "commands":
            session = self.sessions[s]
            self.write_commands(s, event["commands"], session.write_pointer)
            session.write_pointer = (session.write_pointer + len(event["commands"])) & 0xFFFF
        elif action == "release":
            self.held.discard(s)
        elif action == "hold":
            self.held.add(s)
        elif action == "snapshot":
            self.snapshots.append({"label": event.get("label", ""), "session": s,
                                   "registers": self.session_registers(self.sessions[s]),
                                   "issued": self.issued_count[s],
                                   "STRAY_COUNT": self.stray_count})
        elif action == "completion":
            self.complete(s, event["picture"], event.get("slice", 0), event.get("status", 0))
        else:
            raise ValueError("unknown action %s" % action)

    def due_events(self, idle):
        due = []
        for event in self.events:
            after = event.get("after_issue")
            if after is not None and self.issued_count[after[0]] >= after[1]:
                due.append(event)
            elif after is None and idle:
                due.append(event)
                break
        return due

    def run_events(self, idle):
        due = self.due_events(idle)
        for event in due:
            self.events.remove(event)
            self.fire(event)
        return bool(due)

    # MAIN LOOP

    def run(self):
        steps = 0
        while steps < 1_000_000:
            steps += 1
            if self.run_events(idle=False):
                continue
            if self.fetch() or self.check_heads() or self.give_way() or self.issue() or self.stage():
                continue
            if self.write_back():
                continue
            if self.complete_one():
                continue
            if self.run_events(idle=True):
                continue
            return self.result()
        raise RuntimeError("scenario does not settle")

    def session_registers(self, session):
        return {
            "RING_BASE_LOW": session.ring_base & 0xFFFF_FFC0,
            "RING_BASE_HIGH": session.ring_base >> 32 & 0xFF,
            "RING_SIZE": session.ring_size,
            "WRITEBACK_LOW": session.writeback & 0xFFFF_FFFC,
            "WRITEBACK_HIGH": session.writeback >> 32 & 0xFF,
            "WRITE_POINTER": session.write_pointer,
            "READ_POINTER": session.read_pointer,
            "CONTROL": int(session.enable) | session.time_slice << 8,
            "STATUS": session.status(),
        }

    def result(self):
        sessions = {}
        for setup in self.scenario["sessions"]:
            session = self.sessions[setup["session"]]
            sessions[session.index] = {
                "items": session.items,
                "summary": [summary(item) for item in session.items],
                "registers": self.session_registers(session),
                "writebacks": session.writebacks,
                "in_cores": session.in_cores,
                "slots": [[slot.state, slot.picture] for slot in session.slots],
            }
        return {
            "sessions": sessions,
            "issue_order": self.issue_order,
            "trace": self.trace,
            "snapshots": self.snapshots,
            "registers": {
                "IDENTITY": IDENTITY,
                "CONFIG": SESSIONS,
                "AXI_CONTROL": self.axi_id | self.read_lead << 8,
                "STRAY_COUNT": self.stray_count,
                "AXI_ERROR": self.axi_error,
            },
        }


def run_scenario(scenario):
    return Block(scenario).run()


def main(paths):
    for path in paths:
        with open(path) as handle:
            result = run_scenario(json.load(handle))
        for s, session in result["sessions"].items():
            print("%s session %d: %s" % (path, s, " | ".join(session["summary"])))
            print("  registers %s" % json.dumps(session["registers"]))
        print("  issue order %s" % result["issue_order"])
        print("  global %s" % json.dumps(result["registers"]))


if __name__ == "__main__":
    main(sys.argv[1:])
