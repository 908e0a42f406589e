"""Intake and dispatch as a functional model."""

from dataclasses import dataclass, field

from .segment import decode, encode, EMPTY, BOX_COUNT
from . import lane as lane_model

LANES = 8


@dataclass
class Beat:
    data: int
    dest: int
    user: int = 0
    last: int = 0


@dataclass
class Label:
    box: int
    lane: int
    words: list = field(default_factory=list)    # seg_data sent to the lane
    closed: bool = False
    restarted: bool = False
    order: int = 0                               # close order, for "lazy"


@dataclass
class Outcome:
    completed: list = field(default_factory=list)   # Label, in close order
    dropped_labels: list = field(default_factory=list)   # (box, first beat index)
    lane_error: int = 0
    lane_overflow: int = 0
    drop_no_lane: int = 0
    drop_stray: int = 0
    drop_bad_box: int = 0
    contents: dict = field(default_factory=dict)    # box -> LaneResult
    open_labels: list = field(default_factory=list)

    @property
    def error_register(self):
        return (self.lane_error | self.lane_overflow << 8 | self.drop_no_lane << 16
                | self.drop_stray << 17 | self.drop_bad_box << 18)


def run(beats, finish="eager"):
    """Outcome of a beat sequence.

    Which lane a label gets depends on when busy lanes finish, which this model
    cannot know, so the caller picks: "eager" lets every closed label finish
    before the next beat, "lazy" keeps it busy until the intake has to wait for
    a lane, and then the label that closed first finishes first. Only the lane
    numbers depend on the choice.
    """
    if finish not in ("eager", "lazy"):
        raise ValueError("finish is eager or lazy")
    outcome = Outcome()
    state = {}          # box -> "open" or "dropping", closed when absent
    open_label = {}     # box -> Label
    last_start = {}     # box -> start line of the previous forwarded beat
    lanes = [None] * LANES    # Label bound to or busy on each lane
    closes = 0

    def close(label):
        nonlocal closes
        label.closed = True
        label.order = closes
        closes += 1
        outcome.completed.append(label)
        del open_label[label.box]
        state.pop(label.box, None)

    def finish_lane(index):
        label = lanes[index]
        result = lane_model.render([decode(word) for word in label.words], label.box)
        if result.dropped:
            outcome.lane_overflow |= 1 << index
        outcome.contents[label.box] = result
        lanes[index] = None

    def settle():
        for index in range(LANES):
            if lanes[index] is not None and lanes[index].closed:
                finish_lane(index)

    for number, beat in enumerate(beats):
        if finish == "eager":
            settle()
        if beat.dest >= BOX_COUNT:
            outcome.drop_bad_box = 1
            continue
        box = beat.dest
        start = decode(beat.data).start_line

        if beat.user:
            if state.get(box) == "open":
                label = open_label[box]
                label.words.append(encode(EMPTY))
                label.restarted = True
                outcome.lane_error |= 1 << label.lane
                close(label)
            state.pop(box, None)

            # held: the lane still busy with this box finishes first
            for index in range(LANES):
                if lanes[index] is not None and lanes[index].closed and lanes[index].box == box:
                    finish_lane(index)

            idle = [index for index in range(LANES) if lanes[index] is None]
            if not idle:
                if all(not label.closed for label in lanes):
                    outcome.drop_no_lane = 1
                    outcome.dropped_labels.append((box, number))
                    if not beat.last:
                        state[box] = "dropping"
                    continue
                oldest = min((label for label in lanes if label.closed), key=lambda l: l.order)
                finish_lane(lanes.index(oldest))
                idle = [index for index in range(LANES) if lanes[index] is None]
            label = Label(box=box, lane=idle[0])
            lanes[idle[0]] = label
            open_label[box] = label
            state[box] = "open"
            label.words.append(beat.data)
            last_start[box] = start
            if beat.last:
                close(label)
            continue

        if state.get(box) == "dropping":
            if beat.last:
                state.pop(box)
            continue
        if state.get(box) != "open":
            outcome.drop_stray = 1
            continue

        label = open_label[box]
        if start < last_start[box]:
            outcome.lane_error |= 1 << label.lane
            if beat.last:
                label.words.append(encode(EMPTY))
                close(label)
            continue
        label.words.append(beat.data)
        last_start[box] = start
        if beat.last:
            close(label)

    for index in range(LANES):
        if lanes[index] is not None and lanes[index].closed:
            finish_lane(index)
    outcome.open_labels = [label for label in lanes if label is not None]
    return outcome
