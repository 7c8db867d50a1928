#!/usr/bin/env python3
"""Line-lock loop against a slow drift of the channel's sampling phase (finding R5)."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from castlegar_model import CONTROL, CastlegarModel, RegisterFile, ONE  # noqa: E402
from generate_cases import Channel, VideoSource, control, video_registers  # noqa: E402

LINE_LENGTH = 280


class ReversedCentring(CastlegarModel):
    """The model with C = (c_9 - c_7) >>> shift, for comparison only."""

    def timing_error(self, n):
        self.ff[7], self.ff[9] = self.ff[9], self.ff[7]
        try:
            super().timing_error(n)
        finally:
            self.ff[7], self.ff[9] = self.ff[9], self.ff[7]


def run(centring, args, reversed_centring=False):
    """Runs the model inside a first-order loop that moves the sampling phase by each te.

    The channel's delay rests for args.settle lines, ramps by args.drift output
    periods over args.lines lines and rests again for args.hold lines. Returns
    (line, delay, phase, c_7, c_8, c_9, line error) at every line end.
    """
    registers = RegisterFile()
    for address, value in video_registers(adapt=False, centring=centring, blind=args.steps[0],
                                          dd=args.steps[1], enter=100000, exit=300000).items():
        registers.write(address, value)
    model = (ReversedCentring if reversed_centring else CastlegarModel)(registers.config())
    registers.write(CONTROL, control(adapt=True, lock=True, slicer=2, centring=centring))
    channel = Channel(VideoSource(LINE_LENGTH, seed=args.seed), seed=args.seed, echoes=(),
                      isi={-1: 0.03, 0: 1.0, 1: 0.03}, noise=0.6)

    phase = 0.0
    seen = 0
    rows = []
    ramp_start = args.settle * LINE_LENGTH
    ramp_length = args.lines * LINE_LENGTH
    for m in range((args.settle + args.lines + args.hold) * LINE_LENGTH):
        delay = args.drift * min(1.0, max(0.0, (m - ramp_start) / ramp_length))
        channel.delay = delay - phase

        # the taps start once the counter has found sync
        if m == 2 * LINE_LENGTH:
            model.land_config(registers.config())
        model.run_period(channel.next(), channel.next())

        # the loop closes halfway through the settling lines
        while seen < len(model.timing_errors):
            te = model.timing_errors[seen][1]
            seen += 1
            if m >= ramp_start // 2:
                phase -= args.gain * te

        if model.line_log and model.line_log[-1][0] == m - 1:
            rows.append((len(rows), delay, phase, model.ff[7] / ONE, model.ff[8] / ONE,
                         model.ff[9] / ONE, model.line_log[-1][1]))
    return rows


def show(title, rows, every):
    print(title)
    print(f'  {"line":>5} {"delay":>7} {"phase":>7} {"c_7":>8} {"c_8":>7} {"c_9":>8} {"line error":>11}')
    picked = rows[::every]
    if picked[-1] is not rows[-1]:
        picked.append(rows[-1])
    for line, delay, phase, c7, c8, c9, error in picked:
        print(f'  {line:5d} {delay:7.3f} {phase:7.3f} {c7:8.4f} {c8:7.4f} {c9:8.4f} {error:11d}')
    print()


def summary(rows, settle):
    """Loop phase, tap skew c_7 - c_9 and line error before the ramp and at the end."""
    before = [row for row in rows if settle - 5 <= row[0] < settle]
    end = rows[-10:]

    def mean(values):
        values = list(values)
        return sum(values) / len(values)

    return {
        'phase': mean(row[2] for row in end),
        'skew_before': mean(row[3] - row[5] for row in before),
        'skew_end': mean(row[3] - row[5] for row in end),
        'error_before': mean(row[6] for row in before),
        'error_end': mean(row[6] for row in end),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lines', type=int, default=300, help='lines of the ramp')
    parser.add_argument('--settle', type=int, default=40, help='lines before the ramp')
    parser.add_argument('--hold', type=int, default=20, help='lines after the ramp')
    parser.add_argument('--drift', type=float, default=0.5,
                        help='ramp of the channel delay in output periods (0.5 is one T/2 sample)')
    parser.add_argument('--gain', type=float, default=2e-4, help='loop gain, output periods per te code')
    parser.add_argument('--shift', type=int, default=8, help='CENTRING_SHIFT of the centred runs')
    parser.add_argument('--steps', type=int, nargs=2, default=(9, 11), help='blind and DD step of all groups')
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--every', type=int, default=20, help='a table row every so many lines')
    args = parser.parse_args()

    print(f'Channel delay ramps by {args.drift} output periods over {args.lines} lines, loop gain '
          f'{args.gain} per te code, steps {args.steps[0]} blind and {args.steps[1]} decision-directed. '
          'Delay and phase are in output periods, the taps in units of 1.0.\n')
    runs = [('off', 0, False), ('on', args.shift, False), ('reversed', args.shift, True)]
    results = {}
    for name, shift, reversed_centring in runs:
        rows = run(shift, args, reversed_centring)
        title = {'off': 'CENTRING_SHIFT = 0',
                 'on': f'CENTRING_SHIFT = {shift}',
                 'reversed': f'CENTRING_SHIFT = {shift} with C = (c_9 - c_7) >>> shift, '
                             'not the specification'}[name]
        show(title, rows, args.every)
        results[name] = summary(rows, args.settle)

    print(f'{"centring":>9} {"phase at end":>12} {"skew before":>12} {"skew at end":>12} '
          f'{"error before":>13} {"error at end":>13}')
    for name, result in results.items():
        print(f'{name:>9} {result["phase"]:12.3f} {result["skew_before"]:+12.4f} '
              f'{result["skew_end"]:+12.4f} {result["error_before"]:13.0f} {result["error_end"]:13.0f}')

    off, on, turned = results['off'], results['on'], results['reversed']

    def holds(result):
        return (result['error_end'] < 0.5 * off['error_end']
                and abs(result['skew_end']) < 0.5 * abs(off['skew_end']))

    def state(result):
        return (f'phase {result["phase"]:.2f} for a delay of {args.drift:.2f}, c_7 - c_9 '
                f'{result["skew_end"]:+.4f}, line error {result["error_end"]:.0f}')

    if holds(on):
        verdict = f'the centring term keeps the taps centred and the loop follows the ramp ({state(on)})'
    else:
        verdict = f'the centring term as specified does not centre the taps ({state(on)})'
    verdict += f', without it the taps drift ({state(off)})'
    if holds(turned):
        verdict += f', and with its sign reversed the taps stay centred ({state(turned)})'
    else:
        verdict += f', and with its sign reversed they do not ({state(turned)})'
    print(f'\nverdict: {verdict}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
