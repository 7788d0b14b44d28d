from collections import deque

# Rough clk cycle figures of the block and the testbench, for sizing the cases only.
APB_CROSSING_CYCLES = 70
APB_LOCAL_CYCLES = 20
RESEND_CYCLES = 2100
PIPELINE_CYCLES = 40
HANDOFF_CYCLES = 2
BEAT_FIFO_DEPTH = 3
DESC_QUEUE_DEPTH = 2
START_GAP = 8
SOURCE_SPACING = 8


class _Engine:
    def __init__(self):
        self.fifo = deque()
        self.remaining = 0
        self.current = None
        self.free_buffers = 2
        self.drains = deque()
        self.holds_buffer = False


def estimate_cycles(case):
    """Cycle-approximate replay of a case's events; returns the clk cycles to END."""
    model = case.model
    lanes_of = model.beat_lanes
    first_beats = {}
    last_beats = {}
    for block in model.completed:
        first_beats[block.first_index] = block
        last_beats[block.last_index] = block
    aborts = dict((index, stream) for stream, _, index in model.aborted_blocks)

    engines = [_Engine() for _ in range(model.num_engines)]
    desc_queue = deque()
    desc_time = {}
    queued = [0] * model.num_engines
    global_beats = deque()
    stream_beats = [deque() for _ in range(model.num_engines)]
    last_offer = [-SOURCE_SPACING] * model.num_engines
    pointer = 0
    source_mode = 0
    llr_mode = 0
    arbiter_busy_until = 0
    arbiter_pointer = 0
    draining = None
    resend_until = RESEND_CYCLES
    time = 0
    index = 0
    measuring = False
    window_beats = 0

    def take_beat(beat):
        nonlocal window_beats
        beat_index, stream = beat
        if beat_index in model.start_takes:
            taken = model.start_takes[beat_index]
            if taken not in desc_time or desc_time[taken] + START_GAP > time:
                return False
        lanes = lanes_of.get(beat_index, 0)
        if stream < len(engines) and (lanes or beat_index in last_beats):
            engine = engines[stream]
            if len(engine.fifo) >= BEAT_FIFO_DEPTH:
                return False
            engine.fifo.append((beat_index, lanes))
        if beat_index in model.start_takes:
            queued[stream] -= 1
        if beat_index in aborts and engines[aborts[beat_index]].holds_buffer:
            engines[aborts[beat_index]].holds_buffer = False
            engines[aborts[beat_index]].free_buffers += 1
        if measuring:
            window_beats += 1
        return True

    def step():
        nonlocal time, pointer, arbiter_busy_until, arbiter_pointer, draining
        # descriptors
        if desc_queue and time >= resend_until:
            list_index, stream = desc_queue[0]
            if stream >= len(engines) or queued[stream] < DESC_QUEUE_DEPTH:
                desc_queue.popleft()
                desc_time[list_index] = time
                if stream < len(engines):
                    queued[stream] += 1
        # ingress
        if source_mode == 0:
            if global_beats and take_beat(global_beats[0]):
                global_beats.popleft()
        else:
            count = len(engines)
            for offset in range(count):
                stream = (pointer + offset) % count
                queue = stream_beats[stream]
                if not queue or time - last_offer[stream] < SOURCE_SPACING:
                    continue
                engine = engines[stream]
                if len(engine.fifo) >= BEAT_FIFO_DEPTH:
                    continue
                last_offer[stream] = time
                if take_beat(queue[0]):
                    queue.popleft()
                pointer = (stream + 1) % count
                break
        # engines
        for number, engine in enumerate(engines):
            if engine.current is None and engine.fifo:
                beat_index, lanes = engine.fifo[0]
                if beat_index in first_beats:
                    if engine.free_buffers == 0:
                        continue
                    engine.free_buffers -= 1
                    engine.holds_buffer = True
                engine.fifo.popleft()
                engine.current = beat_index
                engine.remaining = lanes
            if engine.current is not None:
                engine.remaining = max(engine.remaining - 1, 0)
                if engine.remaining == 0:
                    if engine.current in last_beats:
                        block = last_beats[engine.current]
                        engine.drains.append((time + PIPELINE_CYCLES,
                                              block.entry.desc.output_beats))
                        engine.holds_buffer = False
                    engine.current = None
        # output arbiter
        if draining is not None and time >= arbiter_busy_until:
            engines[draining].free_buffers += 1
            draining = None
        if draining is None:
            count = len(engines)
            for offset in range(count):
                number = (arbiter_pointer + offset) % count
                drains = engines[number].drains
                if drains and drains[0][0] <= time:
                    _, beats = drains.popleft()
                    rate = 1 if llr_mode == 0 else 2
                    arbiter_busy_until = time + beats * rate + HANDOFF_CYCLES
                    draining = number
                    arbiter_pointer = (number + 1) % count
                    break
        time += 1

    def quiet():
        if desc_queue or global_beats or any(stream_beats):
            return False
        for engine in engines:
            if engine.fifo or engine.current is not None or engine.drains:
                return False
        return draining is None

    def run_until(condition, limit=400000):
        start = time
        while not condition():
            step()
            if time - start > limit:
                raise RuntimeError("%s: timing estimate does not settle" % case.name)

    for kind, arg, payload in case.events:
        if kind in (0x03, 0x04):
            if kind == 0x03:
                stream = payload & 7
                desc_queue.append((index, stream))
            else:
                stream = (payload >> 256) & 7
                if source_mode == 0 or stream >= model.num_engines:
                    global_beats.append((index, stream))
                else:
                    stream_beats[stream].append((index, stream))
            index += 1
        elif kind in (0x01, 0x02):
            run_until(lambda: time >= resend_until)
            crossing = kind == 0x01 or (arg & 0xFFF) >= 0x100
            target = time + (APB_CROSSING_CYCLES if crossing else APB_LOCAL_CYCLES)
            run_until(lambda: time >= target)
        elif kind == 0x05:
            run_until(lambda: not desc_queue and not global_beats and not any(stream_beats))
            target = time + arg
            run_until(lambda: time >= target)
        elif kind == 0x06:
            target = time + arg
            run_until(lambda: time >= target)
        elif kind == 0x07:
            time += arg
            desc_queue.clear()
            global_beats.clear()
            for queue in stream_beats:
                queue.clear()
            engines = [_Engine() for _ in range(model.num_engines)]
            queued = [0] * model.num_engines
            draining = None
            resend_until = time + RESEND_CYCLES
        elif kind == 0x08:
            time += 10 * arg
            resend_until = time + RESEND_CYCLES
        elif kind == 0x11:
            time += 50
            resend_until = time + RESEND_CYCLES
        elif kind == 0x09:
            run_until(quiet)
        elif kind == 0x0A:
            run_until(quiet)
            case.window_beats = window_beats
            return time
        elif kind == 0x0B:
            llr_mode = arg
        elif kind == 0x0C:
            source_mode = arg
        elif kind == 0x0D:
            measuring = bool(arg & 1)
    case.window_beats = window_beats
    return time
