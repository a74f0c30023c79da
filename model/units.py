"""The unit models as the line-level model calls them."""

import avg
import comp
import diff
import recur


def compensate(h1, v1, h2, v2, calibration, gain_shift):
    return comp.compensate(h1, v1, h2, v2, calibration, gain_shift)


def averaging_network(depths=avg.DEPTHS):
    return avg.AveragingNetwork(depths)


class _Difference:
    def __init__(self):
        self.stage = diff.DifferentialStage()

    def pixel(self, depth, terms):
        return self.stage.step(terms, depth)


def differential_stage():
    return _Difference()


class _Recursion:
    def __init__(self):
        self.stage = recur.DepthRecursion()

    def pixel(self, depth, retardation, axis):
        return self.stage.pixel(retardation, axis, 0, depth == 0)[1]


def depth_recursion():
    return _Recursion()
