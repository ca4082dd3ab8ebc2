#!/usr/bin/env python3
"""Filter coefficients of the channelizer, edge filters and reassembly."""

import os

# The minimax solves are small dense problems, so a few BLAS threads are enough.
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "3")

import argparse
import json
import pathlib
import sys

import numpy as np

BRANCHES = 64
HOP = 32
TAPS_PER_BRANCH = 7
PFB_TAPS = BRANCHES * TAPS_PER_BRANCH
CHANNELS = 32
K_MAX = 16
COEF_BITS = 18
# channel and transform values, each part, and the shift of the FFT's last stage that brings
# the channel level down to them
VALUE_BITS = 16
CHANNEL_SHIFT = 2
ROT_FRACTION = 16
ADC_FULL_SCALE = 2 ** 13 - 1

# Frequencies are in channel spacings and times in ADC samples, so one channel
# spacing is 1/64 cycle per sample and a block is 32 samples.
SAMPLES_PER_CHANNEL = 64


def synthesis_delay(span, edge_delay):
    """Delay of g in samples that keeps every channel in phase at the output.

    The analysis, edge and synthesis delays must add up to a whole number of
    channel periods (64 samples), or neighbouring channels meet at a seam with
    a phase step. We take the candidate nearest the middle of the span.
    """
    fixed = (PFB_TAPS - 1) / 2 + HOP * edge_delay
    middle = HOP * span / 2
    q = np.round((middle + fixed) / SAMPLES_PER_CHANNEL)
    return q * SAMPLES_PER_CHANNEL - fixed


# responses

HALF_TAPS = PFB_TAPS // 2
ANALYSIS_OFFSETS = (PFB_TAPS - 1) / 2 - np.arange(HALF_TAPS)


def analysis_basis(nu):
    """Zero-phase response of each symmetric tap pair of h at nu channel spacings."""
    return 2 * np.cos(2 * np.pi * np.outer(nu, ANALYSIS_OFFSETS) / SAMPLES_PER_CHANNEL)


def analysis_response(h, nu):
    return analysis_basis(nu) @ h[:HALF_TAPS]


class Synthesis:
    """Continuous synthesis response on |t - delay| < half_width.

    g(t) = sum over q = 1..Q of a[q] (cos(pi q tau / half_width) - (-1)^q), so g
    and its slope vanish at both ends of the support.
    """

    def __init__(self, span, delay, weights):
        self.span = span
        self.delay = delay
        self.half_width = min(delay, HOP * span - delay)
        self.weights = np.asarray(weights, dtype=float)

    def orders(self):
        return np.arange(1, len(self.weights) + 1)

    def basis(self, t):
        tau = np.asarray(t, dtype=float) - self.delay
        inside = np.abs(tau) < self.half_width
        q = self.orders()
        return (np.cos(np.pi * np.outer(tau, q) / self.half_width) - (-1.0) ** q) * inside[:, None]

    def value(self, t):
        return self.basis(t) @ self.weights

    def spectrum_basis(self, nu):
        """Zero-phase transform of each basis term divided by the block length."""
        f = np.asarray(nu, dtype=float)[:, None] / SAMPLES_PER_CHANNEL
        q = self.orders()[None, :]
        w = self.half_width
        cosine = w * (np.sinc(2 * w * f - q) + np.sinc(2 * w * f + q))
        step = (-1.0) ** q * 2 * w * np.sinc(2 * w * f)
        return (cosine - step) / HOP

    def response(self, nu):
        return self.spectrum_basis(nu) @ self.weights


def edge_basis(nu, taps, one_channel=False):
    """Zero-phase response terms of a conjugate-symmetric edge filter.

    The edge filter runs at two samples per channel spacing. Its parameters are
    the centre tap, the real parts and (unless one_channel) the imaginary parts
    of taps D_E + 1 .. N_E - 1.
    """
    d = np.arange(1, (taps - 1) // 2 + 1)
    x = np.asarray(nu, dtype=float)[:, None]
    columns = [np.ones((len(x), 1)), 2 * np.cos(np.pi * x * d)]
    if not one_channel:
        columns.append(2 * np.sin(np.pi * x * d))
    return np.hstack(columns)


def edge_taps(params, taps):
    half = (taps - 1) // 2
    d = np.arange(1, half + 1)
    re = params[1:half + 1]
    im = params[half + 1:]
    coef = np.zeros(taps, dtype=complex)
    coef[half] = params[0]
    coef[half + d] = re + 1j * im
    coef[half - d] = re - 1j * im
    return coef


def edge_params(coef, one_channel=False):
    half = (len(coef) - 1) // 2
    tail = coef[half + 1:]
    parts = [[coef[half].real], tail.real] + ([] if one_channel else [tail.imag])
    return np.concatenate(parts)


def fold(nu):
    """Map nu onto one period of the channel rate, [-1, 1)."""
    return (np.asarray(nu) + 1) % 2 - 1


# minimax solver

def linprog_inequality(c, G, h, iterations=80):
    """Minimize c'z subject to Gz <= h with a primal-dual interior point method."""
    m, n = G.shape
    z = np.zeros(n)
    s = np.maximum(h - G @ z, 1.0)
    lam = np.ones(m)

    def step_length(v, dv):
        negative = dv < 0
        return min(1.0, np.min(-v[negative] / dv[negative])) if np.any(negative) else 1.0

    for _ in range(iterations):
        rd = G.T @ lam + c
        rp = G @ z + s - h
        mu = s @ lam / m
        if mu < 1e-10 and np.linalg.norm(rp) < 1e-8 * (1 + np.linalg.norm(h)):
            break
        d = lam / s
        normal = G.T @ (G * d[:, None])
        normal[np.diag_indices(n)] += 1e-13 * np.trace(normal) / n
        factor = np.linalg.cholesky(normal)

        def direction(rc):
            rhs = rd + G.T @ (d * rp - rc / s)
            dz = -np.linalg.solve(factor.T, np.linalg.solve(factor, rhs))
            dlam = d * (G @ dz + rp) - rc / s
            ds = -(rc + s * dlam) / lam
            return dz, ds, dlam

        # Mehrotra predictor and corrector
        dz, ds, dlam = direction(s * lam)
        alpha = min(step_length(s, ds), step_length(lam, dlam))
        sigma = ((s + alpha * ds) @ (lam + alpha * dlam) / m / mu) ** 3
        dz, ds, dlam = direction(s * lam + ds * dlam - sigma * mu)
        alpha = 0.99 * min(step_length(s, ds), step_length(lam, dlam))
        z += alpha * dz
        s += alpha * ds
        lam += alpha * dlam
    return z


def minimax(A, b, tol):
    """x minimizing max_i |A_i x - b_i| / tol_i, and that maximum."""
    scaled = A / tol[:, None]
    target = b / tol
    m, n = scaled.shape
    column = np.sqrt((scaled ** 2).sum(axis=0)) + 1e-30
    one = np.ones((m, 1))
    G = np.vstack([np.hstack([scaled / column, -one]), np.hstack([-scaled / column, -one])])
    c = np.zeros(n + 1)
    c[-1] = 1
    z = linprog_inequality(c, G, np.concatenate([target, -target]))
    x = z[:n] / column
    return x, np.max(np.abs(A @ x - b) / tol)


# joint design

class Problem:
    """Grids and constraints of the joint design of H, G and EL.

    The constraints are those of the sub-band response in channel terms. A tone
    at nu channel spacings from a channel centre leaves that channel with
    H(nu) E(nu) G(nu - 2l) at every image l, and l = 0 is the wanted term.
    """

    STEP = 1 / 128
    IMAGES = 40
    SPREAD = 56

    def __init__(self, span, edge_taps, ripple, stop, far=16.0, line_share=3.0):
        self.span = span
        self.edge_taps = edge_taps
        self.edge_delay = (edge_taps - 1) // 2
        self.ripple = ripple
        self.stop = stop
        self.delay = synthesis_delay(span, self.edge_delay)

        self.nu = np.arange(0, CHANNELS + 1e-9, self.STEP)
        pair_nu, pair_mu = [], []
        for l in range(-self.IMAGES, self.IMAGES + 1):
            mu = self.nu - 2 * l
            keep = (np.abs(mu) <= self.SPREAD) & (l != 0)
            pair_nu.append(self.nu[keep])
            pair_mu.append(np.abs(mu[keep]))
        self.pair_nu = np.round(np.concatenate(pair_nu) / self.STEP).astype(int)
        self.pair_mu = np.round(np.concatenate(pair_mu) / self.STEP).astype(int)
        self.mu = np.arange(self.pair_mu.max() + 1) * self.STEP

        self.flat_interior = np.arange(0, 0.5 + 1e-9, 1 / 256)
        self.flat_edge = np.arange(0, 1 + 1e-9, 1 / 256)
        self.neighbours = range(-3, 4)

        # Lines that land on the same output frequency add up coherently over
        # the channels of a sub-band, so they are constrained as sums, each
        # with a share of the stop level.
        self.line_share = line_share
        self.families = self.line_families()

        # Channels far from a tone put their images on lines of their own, and
        # up to 16 of them add up in power, so a channel more than 1.5 channel
        # spacings from the tone gets 1/far of the stop level.
        self.spread = np.where(self.nu < 1.5, 1.0, far)

        # While the edge filters are not yet designed, the crossover alone is
        # held below the stop level from crossover_stop outwards.
        self.edges = True
        self.crossover_stop = 0.8

    def line_families(self, reach=6, images=4):
        """Sums over neighbouring channels of H(x) G(y) E(z) that form one output line.

        Each family is (x, y, z, target, tolerance) with one row per line and
        one column per channel, z is nan where the channel has no edge filter.
        """
        families = []
        share = self.stop / self.line_share

        # interior channels, periodic in nu
        nu = np.arange(0, 1, self.STEP)
        ls = [l for l in range(-images, images + 1) if l]
        j = np.arange(-reach, reach + 1)
        n, l = np.meshgrid(nu, ls, indexing="ij")
        n, l = n.ravel(), l.ravel()
        x = n[:, None] - j
        families.append((x, x - 2 * l[:, None], np.full(x.shape, np.nan), np.zeros(len(n)), np.full(len(n), share)))

        # lower edge of a wide sub-band, nu from its centre
        nu = np.arange(-2, 1.5 + 1e-9, self.STEP)
        ls = range(-images + 1, images)
        n, l = np.meshgrid(nu, ls, indexing="ij")
        n, l = n.ravel(), l.ravel()
        keep = (l != 0) | (n <= -0.5)
        n, l = n[keep], l[keep]
        j = np.arange(0, reach + 1)
        x = n[:, None] - j
        z = np.full(x.shape, np.nan)
        z[:, 0] = n
        families.append((x, x - 2 * l[:, None], z, np.zeros(len(n)), np.full(len(n), share)))

        # two-channel sub-band: a lower and an upper edge side by side
        nu = np.arange(-2, 3 + 1e-9, self.STEP)
        n, l = np.meshgrid(nu, ls, indexing="ij")
        n, l = n.ravel(), l.ravel()
        passband = (n >= 0) & (n <= 1)
        keep = (l != 0) | (n <= -0.5) | (n >= 1.5) | passband
        n, l = n[keep], l[keep]
        x = np.stack([n, n - 1], axis=1)
        z = np.stack([n, 1 - n], axis=1)
        flat = (l == 0) & (n >= 0) & (n <= 1)
        families.append((x, x - 2 * l[:, None], z, flat.astype(float),
                         np.where(flat, self.ripple, share)))
        return families

    def family_value(self, family, h, synth, el):
        x, y, z, target, tol = family
        H = analysis_response(h, x.ravel()).reshape(x.shape)
        G = synth.response(y.ravel()).reshape(y.shape)
        E = np.ones(z.shape)
        has = ~np.isnan(z)
        E[has] = edge_basis(z[has], self.edge_taps) @ el
        return (H * G * E).sum(axis=1) - target

    def family_rows(self, family, h, synth, el, block):
        """Rows linear in one block and the targets they must meet."""
        x, y, z, target, tol = family
        H = analysis_response(h, x.ravel()).reshape(x.shape)
        G = synth.response(y.ravel()).reshape(y.shape)
        E = np.ones(z.shape)
        has = ~np.isnan(z)
        E[has] = edge_basis(z[has], self.edge_taps) @ el
        if block == "h":
            rows = sum((G * E)[:, t, None] * analysis_basis(x[:, t]) for t in range(x.shape[1]))
            return rows, target
        if block == "g":
            rows = sum((H * E)[:, t, None] * synth.spectrum_basis(y[:, t]) for t in range(x.shape[1]))
            return rows, target
        rows = np.zeros((len(target), edge_basis([0.0], self.edge_taps).shape[1]))
        rest = np.zeros(len(target))
        for t in range(x.shape[1]):
            with_edge = has[:, t]
            hg = H[:, t] * G[:, t]
            rest += np.where(with_edge, 0, hg)
            if np.any(with_edge):
                basis = np.zeros(rows.shape)
                basis[with_edge] = edge_basis(z[with_edge, t], self.edge_taps)
                rows += hg[:, None] * basis
        return rows, target - rest

    def one_response(self, nu, el):
        """EO(nu) = EL(nu) + EL(-nu) - 1, the response of EO[i] = 2 Re(EL[i]) - delta(i - D_E)."""
        return (edge_basis(nu, self.edge_taps) + edge_basis(-np.asarray(nu), self.edge_taps)) @ el - 1

    # responses of the current design
    def responses(self, h, synth, el):
        n = len(self.nu)
        return {
            "H": analysis_response(h, self.nu),
            "G": synth.response(self.mu),
            "EL-": edge_basis(-self.nu, self.edge_taps) @ el,
            "EL+": edge_basis(self.nu, self.edge_taps) @ el,
            # EO is derived from EL, so it is left out with the edge filters
            "EO": self.one_response(self.nu, el) if self.edges else np.zeros(n),
            "n": n,
        }

    def image_rss(self, r):
        """Root-sum-square of G over the images l != 0 of every nu."""
        power = np.zeros(r["n"])
        np.add.at(power, self.pair_nu, np.abs(r["G"][self.pair_mu]) ** 2)
        return np.sqrt(power)

    def edge_gain(self, r):
        gain = np.maximum.reduce([np.ones(r["n"]), np.abs(r["EL-"]), np.abs(r["EL+"]), np.abs(r["EO"])])
        return gain * self.spread

    def product(self, h, synth, nu):
        return analysis_response(h, nu) * synth.response(nu)

    def errors(self, h, synth, el):
        """Every constraint as (name, values, tolerance)."""
        r = self.responses(h, synth, el)
        P = lambda x: self.product(h, synth, x)
        flat_i = sum(P(self.flat_interior - j) for j in self.neighbours) - 1
        edge = edge_basis(self.flat_edge, self.edge_taps) @ el
        flat_e = edge * P(self.flat_edge) + sum(P(self.flat_edge - j) for j in (1, 2, 3)) - 1
        main = r["H"] * r["G"][:r["n"]]
        outer = self.nu >= 0.5
        alias = self.edge_gain(r) * r["H"] * self.image_rss(r)
        return [
            ("interior ripple", flat_i, self.ripple),
            ("edge ripple", flat_e, self.ripple),
            ("interior stop", (self.spread * main)[self.nu >= 1.5], self.stop),
            ("edge stop", (self.spread * r["EL-"] * main)[outer], self.stop),
            ("one-channel stop", (self.spread * r["EO"] * main)[outer], self.stop),
            ("images", alias, self.stop),
        ] + [(f"line sums {i}", self.family_value(f, h, synth, el), f[4])
             for i, f in enumerate(self.families)]

    def score(self, h, synth, el):
        return {name: np.max(np.abs(v) / tol) for name, v, tol in self.errors(h, synth, el)}

    # flat constraints as rows linear in one block
    def flat_rows(self, h, synth, el, block):
        if block == "h":
            rows = lambda x: synth.response(x)[:, None] * analysis_basis(x)
        else:
            rows = lambda x: analysis_response(h, x)[:, None] * synth.spectrum_basis(x)
        edge = edge_basis(self.flat_edge, self.edge_taps) @ el
        interior = sum(rows(self.flat_interior - j) for j in self.neighbours)
        if not self.edges:
            return interior, np.ones(len(interior))
        edges = edge[:, None] * rows(self.flat_edge) + sum(rows(self.flat_edge - j) for j in (1, 2, 3))
        A = np.vstack([interior, edges])
        return A, np.ones(len(A))

    def solve(self, flat, flat_target, stop, extra=()):
        A = np.vstack([flat] + [s for s in stop] + [e[0] for e in extra])
        b = np.concatenate([flat_target, np.zeros(sum(len(s) for s in stop))] + [e[1] for e in extra])
        tol = np.concatenate([np.full(len(flat), self.ripple), np.full(sum(len(s) for s in stop), self.stop)]
                             + [e[2] for e in extra])
        return minimax(A, b, tol)[0]

    def extra_rows(self, h, synth, el, block):
        if not self.edges:
            return []
        return [self.family_rows(f, h, synth, el, block) + (f[4],) for f in self.families]

    def step_h(self, h, synth, el):
        r = self.responses(h, synth, el)
        n = r["n"]
        gain = self.image_rss(r) * self.edge_gain(r)
        main = np.abs(r["G"][:n]) * self.spread
        gain = np.maximum(gain, main * (self.nu >= (1.5 if self.edges else self.crossover_stop)))
        gain = np.maximum(gain, main * np.maximum(np.abs(r["EL-"]), np.abs(r["EO"])) * (self.nu >= 0.5))
        keep = gain > 1e-10
        flat, target = self.flat_rows(h, synth, el, "h")
        x = self.solve(flat, target, [gain[keep, None] * analysis_basis(self.nu[keep])],
                       self.extra_rows(h, synth, el, "h"))
        return np.concatenate([x, x[::-1]])

    def step_g(self, h, synth, el):
        r = self.responses(h, synth, el)
        n = r["n"]
        # Each image gets the share of the power sum that it has now, so that
        # the linear constraints on G bound the root-sum-square of the images.
        rss = self.image_rss(r)
        share = np.maximum(np.abs(r["G"][self.pair_mu]), 0.1 * rss[self.pair_nu])
        weight = np.abs(self.edge_gain(r) * r["H"] * rss)[self.pair_nu] / np.maximum(share, 1e-300)
        gain = np.zeros(len(self.mu))
        np.maximum.at(gain, self.pair_mu, weight)
        main = np.abs(r["H"]) * self.spread
        gain[:n] = np.maximum(gain[:n], main * (self.nu >= (1.5 if self.edges else self.crossover_stop)))
        gain[:n] = np.maximum(gain[:n], main * np.maximum(np.abs(r["EL-"]), np.abs(r["EO"])) * (self.nu >= 0.5))
        keep = gain > 1e-10
        flat, target = self.flat_rows(h, synth, el, "g")
        return self.solve(flat, target, [gain[keep, None] * synth.spectrum_basis(self.mu[keep])],
                          self.extra_rows(h, synth, el, "g"))

    def edge_rows(self, h, synth, one_channel):
        """Stop rows of an edge filter, grouped by frequency folded onto the channel rate.

        The rows are linear in the EL parameters. Those of the one-channel sub-band hold
        EO(nu) = EL(nu) + EL(-nu) - 1 below the stop level, so they come with a target.
        """
        r = self.responses(h, synth, np.zeros(2 * self.edge_delay + 1))
        n = r["n"]
        main = r["H"] * r["G"][:n]
        images = np.abs(r["H"]) * self.image_rss(r) * self.spread
        stop = np.maximum(images, np.abs(main) * self.spread * (self.nu >= 0.5))
        if one_channel:
            x, w = self.nu, stop
        else:
            # the lower edge stops below its centre and passes above it
            x, w = np.concatenate([-self.nu, self.nu]), np.concatenate([stop, images])
        key = np.round(fold(np.abs(x) if one_channel else x) / self.STEP).astype(int)
        unique, index = np.unique(key, return_inverse=True)
        weight = np.zeros(len(unique))
        np.maximum.at(weight, index, w)
        nu = unique * self.STEP
        if one_channel:
            return weight[:, None] * (edge_basis(nu, self.edge_taps) + edge_basis(-nu, self.edge_taps)), weight
        return weight[:, None] * edge_basis(nu, self.edge_taps), np.zeros(len(weight))

    def step_edge(self, h, synth, fixed=None):
        """EL given H and G, with the one-channel filter derived from it; fixed maps parameter
        index to a fixed value."""
        P = lambda x: self.product(h, synth, x)
        x = self.flat_edge
        flat = P(x)[:, None] * edge_basis(x, self.edge_taps)
        target = 1 - sum(P(x - j) for j in (1, 2, 3))
        stop, _ = self.edge_rows(h, synth, False)
        one, one_target = self.edge_rows(h, synth, True)
        extra = self.extra_rows(h, synth, np.zeros(flat.shape[1]), "e")[1:]
        extra = extra + [(one, one_target, np.full(len(one), self.stop))]
        count = flat.shape[1]
        free = np.array([i for i in range(count) if not fixed or i not in fixed], dtype=int)
        params = np.zeros(count)
        if fixed:
            for i, v in fixed.items():
                params[i] = v
        A = np.vstack([flat, stop] + [e[0] for e in extra])
        b = np.concatenate([target, np.zeros(len(stop))] + [e[1] for e in extra]) - A @ params
        tol = np.concatenate([np.full(len(flat), self.ripple), np.full(len(stop), self.stop)] + [e[2] for e in extra])
        if len(free):
            x, worst = minimax(A[:, free], b, tol)
            params[free] = x
        else:
            worst = np.max(np.abs(b) / tol)
        return params, worst


def initial_synthesis(span, delay, terms):
    """Kaiser-shaped g with its first null near 1.1 channel spacings, as the starting point."""
    synth = Synthesis(span, delay, np.zeros(terms))
    length = 2 * synth.half_width / SAMPLES_PER_CHANNEL
    beta = np.sqrt((1.1 * np.pi * length) ** 2 - np.pi ** 2)
    t = np.linspace(delay - synth.half_width, delay + synth.half_width, 3001)
    shape = np.i0(beta * np.sqrt(np.clip(1 - ((t - delay) / synth.half_width) ** 2, 0, 1))) / np.i0(beta)
    synth.weights, *_ = np.linalg.lstsq(synth.basis(t), shape, rcond=None)
    synth.weights /= synth.response([0.0])[0]
    return synth


def design_float(span, edge_taps, ripple, stop, terms, iterations, log, **options):
    problem = Problem(span, edge_taps, ripple, stop, **options)
    synth = initial_synthesis(span, problem.delay, terms)

    # crossover alone first, with the edge filters left out
    el = np.zeros(edge_taps)
    problem.edges = False
    h = problem.step_h(np.zeros(PFB_TAPS), synth, el)
    for _ in range(2):
        synth.weights = problem.step_g(h, synth, el)
        h = problem.step_h(h, synth, el)
    problem.edges = True

    # then all three by turns, keeping the best
    el, _ = problem.step_edge(h, synth)
    best = None
    for iteration in range(iterations):
        el, _ = problem.step_edge(h, synth)
        synth.weights = problem.step_g(h, synth, el)
        h = problem.step_h(h, synth, el)
        score = problem.score(h, synth, el)
        worst = max(score.values())
        log(f"iteration {iteration}: worst {20 * np.log10(worst):+.2f} dB against the targets")
        if best is None or worst < best[0]:
            best = (worst, h.copy(), synth.weights.copy(), el.copy())
    _, h, weights, el = best
    synth.weights = weights
    return problem, h, synth, el


# canonic signed digits

def csd_digits(value):
    """Number of non-zero digits in the canonic signed-digit form of an integer."""
    value = abs(int(value))
    count = 0
    while value:
        if value & 1:
            count += 1
            value = value - 1 if (value & 3) == 1 else value + 1
        value >>= 1
    return count


def csd_neighbours(value, digits, limit):
    """The nearest integers at or below and at or above value with at most digits non-zero digits."""
    out = []
    for direction in (-1, 1):
        v = int(np.floor(value) if direction < 0 else np.ceil(value))
        while abs(v) < limit and csd_digits(v) > digits:
            v += direction
        if abs(v) < limit:
            out.append(v)
    return sorted(set(out))


def quantize_edge(problem, h, synth, params, shift, digits, log):
    """Fix the EL parameters to CSD values one at a time, largest first.

    After each choice the remaining parameters are solved again, so they make up
    for the rounding of the fixed ones.
    """
    scale = 2.0 ** shift
    limit = 2 ** (COEF_BITS - 1)
    fixed = {}
    order = np.argsort(-np.abs(params))
    current = params.copy()
    for index in order:
        best = None
        for candidate in csd_neighbours(current[index] * scale, digits, limit):
            trial = dict(fixed)
            trial[int(index)] = candidate / scale
            solved, worst = problem.step_edge(h, synth, trial)
            if best is None or worst < best[0]:
                best = (worst, candidate, solved)
        fixed[int(index)] = best[1] / scale
        current = best[2]
    worst = problem.step_edge(h, synth, fixed)[1]
    log(f"EL with at most {digits} digits: worst {20 * np.log10(worst):+.2f} dB")
    return np.array([fixed[i] for i in range(len(params))]), worst


# quantization

def quantize(values, shift, bits=COEF_BITS):
    q = np.round(np.asarray(values) * 2.0 ** shift).astype(np.int64)
    limit = 2 ** (bits - 1)
    if np.any(q >= limit) or np.any(q < -limit):
        raise ValueError(f"coefficient out of {bits}-bit range at shift {shift}")
    return q


def largest_shift(values, bits=COEF_BITS):
    peak = np.max(np.abs(values))
    return int(np.floor(np.log2((2 ** (bits - 1) - 1) / peak)))


class Design:
    """Quantized tables in the layout of the specification.

    A full-scale ADC sine at a channel centre gives the FFT output level
    channel_level, |X| = channel_level / 2^S_X after the last stage, and a
    synthesis sum s of output_level 2^(S_R - 16), so y has the amplitude
    output_level. G_k makes up for the transform scaling 2^-(SA_k + SC_k).
    By default channel_level is the largest multiple of 256 at which no ADC
    waveform can saturate a branch sum u (a full-scale tone on a seam comes
    within a few percent of that bound). S_X is the smallest shift that keeps
    the largest X of a full-scale tone within VALUE_BITS.
    """

    def __init__(self, h, synth, el, edge_shift, transform_shift, channel_level=None,
                 output_level=ADC_FULL_SCALE, s_r=18):
        if channel_level is None:
            branch = np.abs(h).reshape(TAPS_PER_BRANCH, BRANCHES).sum(axis=0).max()
            bound = (2 ** (COEF_BITS - 1) - 2) * analysis_response(h, [0.0])[0] / (2 * HOP * branch)
            channel_level = 256.0 * np.floor(bound / 256)
        self.h = h
        self.synth = synth
        self.span = synth.span
        self.n_e = len(el)
        self.d_e = (self.n_e - 1) // 2
        self.channel_level = channel_level
        self.s_x = CHANNEL_SHIFT
        self.x_level = channel_level / 2 ** self.s_x
        self.output_level = output_level
        self.transform_shift = transform_shift

        # polyphase filter
        gain = channel_level * HOP / (ADC_FULL_SCALE / 2) / analysis_response(h, [0.0])[0]
        self.s_pfb = largest_shift(h * gain)
        self.branch_sign = (-1.0) ** (np.arange(PFB_TAPS) // BRANCHES)
        self.hq = quantize(self.branch_sign * h * gain, self.s_pfb)

        # lower edge filter, already on the CSD grid of edge_shift, and the one-channel
        # filter derived from it, which is not a table of its own
        self.s_e = edge_shift
        self.el = quantize(el.real, self.s_e) + 1j * quantize(el.imag, self.s_e)
        self.eo = 2 * self.el.real
        self.eo[self.d_e] -= 2 ** self.s_e

        # synthesis, with one shift for every k
        self.s_r = s_r
        self.sum_level = output_level * 2.0 ** (s_r - ROT_FRACTION)
        scale = self.sum_level / self.x_level / synth.response([0.0])[0]
        samples = {k: synth.value(HOP * np.arange(k * self.span) / k) * scale * 2.0 ** transform_shift[k]
                   for k in range(1, K_MAX + 1)}
        self.s_g = min(largest_shift(v) for v in samples.values())
        self.g = {k: quantize(v, self.s_g) for k, v in samples.items()}

        # output rotator, gain 1
        self.rot = {}
        for k in range(1, K_MAX + 1):
            i = np.arange(2 * k)
            phasor = 2.0 ** ROT_FRACTION * np.exp(1j * np.pi * (1 - k) * i / k)
            self.rot[k] = np.round(phasor.real) + 1j * np.round(phasor.imag)

        # a full-scale tone near a seam must fit the channel values, with no spare bit
        peak = self.levels()["X peak"]
        limit = 2 ** (VALUE_BITS - 1) - 1
        if peak > limit or 2 * peak <= limit:
            raise ValueError(f"S_X = {self.s_x} leaves the largest X at {peak:.0f} against {limit}")

    def path_delay(self):
        """Delay of the whole path in ADC samples, and the sign it leaves on every output.

        Block m of X is taken with its newest sample at 32m + 31 and stands for
        time 32m, so the analysis filter counts 31 samples less than its
        group delay. The channel phases add up to (-1)^q when the delays from
        the block grid sum to 64q samples.
        """
        grid = (PFB_TAPS - 1) / 2 + HOP * self.d_e + self.synth.delay
        return grid - (HOP - 1), int((-1) ** int(round(grid / SAMPLES_PER_CHANNEL)))

    def offsets(self, size):
        table = [0] * (K_MAX + 1)
        total = 0
        for k in range(1, K_MAX + 1):
            table[k] = total
            total += size(k)
        return table, total

    # responses of the quantized filters, 1 at a channel centre
    def analysis(self, nu):
        h = self.hq * self.branch_sign / 2.0 ** self.s_pfb
        return analysis_response(h, nu) * (ADC_FULL_SCALE / 2) / HOP / self.channel_level

    def edge(self, nu, kind):
        if kind == "interior":
            return np.ones(len(nu))
        if kind == "one":
            return edge_basis(nu, self.n_e, True) @ edge_params(self.eo / 2.0 ** self.s_e, True)
        coef = self.el / 2.0 ** self.s_e
        if kind == "upper":
            coef = np.conj(coef)
        return edge_basis(nu, self.n_e) @ edge_params(coef)

    def phases(self, k):
        """Phases of G_k that size k reads (even k only reads the even ones)."""
        return np.arange(0, k, 2) if k % 2 == 0 else np.arange(k)

    def synthesis(self, k, nu):
        """A_phase(nu) = sum over b of G_k[phase + k b] exp(-j pi nu (phase + k b) / k), 1 at nu = 0.

        Returns an array with one more axis, over the phases k reads.
        """
        nu = np.asarray(nu, dtype=float)
        phases = self.phases(k)
        index = phases[:, None] + k * np.arange(self.span)[None, :]
        taps = self.g[k][index]
        dc = taps.sum() / len(phases)
        kernel = np.exp(-1j * np.pi * nu[..., None, None] * index / k)
        return (kernel * taps).sum(axis=-1) / dc

    def levels(self):
        """Peak magnitudes of a full-scale sine at each stage, over every tone frequency."""
        nu = np.arange(-1.5, 1.5 + 1e-9, 1 / 256)
        x_peak = np.max(np.abs(self.analysis(nu)))
        edge_peak = max(np.max(np.abs(self.analysis(nu) * self.edge(nu, kind))) for kind in ("lower", "one"))
        branch = np.abs(self.hq).reshape(TAPS_PER_BRANCH, BRANCHES).sum(axis=0).max()
        return {
            "u bound": ADC_FULL_SCALE * branch / 2.0 ** self.s_pfb,
            "FFT output centre": self.channel_level,
            "X centre": self.x_level,
            "X peak": self.x_level * x_peak,
            "W peak": self.x_level * edge_peak,
            "s centre": self.sum_level,
            "y centre": self.output_level,
        }


def transform_shifts(path):
    """SA_k + SC_k of every k, read from the generated transform header."""
    text = path.read_text()
    shifts = {}
    for name in ("SA", "SC"):
        start = text.index(f"constexpr int {name}[")
        body = text[text.index("{", start) + 1:text.index("}", start)]
        shifts[name] = [int(v) for v in body.split(",")]
    return {k: shifts["SA"][k] + shifts["SC"][k] for k in range(1, K_MAX + 1)}


# floating-point analysis of a sub-band

def subband_tones(design, k, first, frequencies):
    """Output lines of real tones through one sub-band, in the integer-coefficient model.

    frequencies are in channel spacings (0 to 32). Each component of the tone
    (+f and -f) leaves the sub-band as a few lines at f - centre + p (mod k).
    Returns the wanted line (the +f line at p = 0, relative to an ideal
    channelizer, zero outside the sub-band) and the power of all other lines.
    Arithmetic rounding is left out.
    """
    f = np.asarray(frequencies, dtype=float)
    centre = first + k / 2
    channels = np.arange(first, first + k)
    kinds = ["one"] if k == 1 else ["lower"] + ["interior"] * (k - 2) + ["upper"]
    tone = np.stack([f, -f], axis=1)
    nu = tone[:, :, None] - (channels + 0.5)
    beta = design.analysis(nu.ravel()).reshape(nu.shape)
    for column, kind in enumerate(kinds):
        beta[:, :, column] *= design.edge(nu[:, :, column].ravel(), kind).reshape(nu.shape[:2])
    delay = (PFB_TAPS - 1) / 2 + HOP * design.d_e
    beta = beta * np.exp(-2j * np.pi * nu * delay / SAMPLES_PER_CHANNEL)
    beta *= np.exp(2j * np.pi * tone[:, :, None] * (HOP - 1) / SAMPLES_PER_CHANNEL)

    # y[n] = exp(j 2 pi (f - centre) n / k) Q(n), and Q has period k in n
    a = design.synthesis(k, nu)
    phases = design.phases(k)
    slot = {int(phi): i for i, phi in enumerate(phases)}
    n = np.arange(k)
    order = np.array([slot[int(2 * m % k)] for m in n])
    q = (beta[..., None] * a[..., order]).sum(axis=2)
    lines = np.fft.fft(q, axis=-1) / k

    # the tone's own delay of 481 samples comes back on the wanted line
    total_delay = (PFB_TAPS - 1) / 2 - (HOP - 1) + HOP * design.d_e + design.synth.delay
    inside = (f >= first) & (f <= first + k)
    wanted = np.where(inside, lines[:, 0, 0] * np.exp(2j * np.pi * f * total_delay / SAMPLES_PER_CHANNEL), 0)
    power = np.abs(lines) ** 2
    other = power.sum(axis=(1, 2)) - np.where(inside, power[:, 0, 0], 0)
    return wanted, other


def analyse(design, log, step=1 / 128):
    """Worst figures of every sub-band width at the lowest, middle and highest position."""
    rows = []
    for k in range(1, K_MAX + 1):
        stop_worst, image_worst, gains = -np.inf, -np.inf, []
        for first in sorted({0, (CHANNELS - k) // 2, CHANNELS - k}):
            f = np.arange(0, CHANNELS + 1e-9, step)
            wanted, other = subband_tones(design, k, first, f)
            stop = (f < first) | (f > first + k)
            passband = (f >= first + 0.5) & (f <= first + k - 0.5)
            stop_worst = max(stop_worst, 10 * np.log10(np.max(other[stop])))
            if np.any(passband):
                image_worst = max(image_worst, 10 * np.log10(np.max(other[passband])))
                gains.append(20 * np.log10(np.abs(wanted[passband])))
        ripple = np.ptp(np.concatenate(gains)) if gains else float("nan")
        rows.append({"k": k, "stop": stop_worst, "images": image_worst, "ripple": ripple})
        log(f"k = {k:2d}: stopband {stop_worst:7.2f} dB, images of passband tones {image_worst:7.2f} dB, "
            f"ripple {ripple:.4f} dB")
    return rows


# writers

HEADER = "Generated by gen/coefgen.py"


def hex_word(value, bits):
    return f"{int(value) & ((1 << bits) - 1):0{(bits + 3) // 4}x}"


def write_mem(path, title, words):
    lines = [f"// {HEADER}: {title}"] + words
    path.write_text("\n".join(lines) + "\n")


def complex_word(value):
    mask = (1 << COEF_BITS) - 1
    word = (int(value.real) & mask) << COEF_BITS | (int(value.imag) & mask)
    return hex_word(word, 2 * COEF_BITS)


def sv_packed(values, bits):
    """Flat vector literal with element i in bits [bits*i +: bits]."""
    return "{" + ", ".join(f"{bits}'h{hex_word(v, bits)}" for v in reversed(list(values))) + "}"


def c_list(values, per_line=12):
    values = [str(int(v)) for v in values]
    rows = [", ".join(values[i:i + per_line]) for i in range(0, len(values), per_line)]
    return ",\n    ".join(rows)


def write_outputs(design, rtl_dir, model_dir):
    g_offset, g_words = design.offsets(lambda k: k * design.span)
    r_offset, r_words = design.offsets(lambda k: 2 * k)

    write_mem(rtl_dir / "coef_hq.mem", "hq[p + 64t] at address p + 64t, 18 bits",
              [hex_word(v, COEF_BITS) for v in design.hq])
    write_mem(rtl_dir / "coef_el.mem", "EL[i] at address i, {re, im} 2 x 18 bits",
              [complex_word(v) for v in design.el])
    write_mem(rtl_dir / "coef_g.mem", "G_k[phase + k b] at address G_OFFSET[k] + phase + k b, 18 bits",
              [hex_word(v, COEF_BITS) for k in range(1, K_MAX + 1) for v in design.g[k]])
    write_mem(rtl_dir / "coef_rot.mem", "R_k[i] at address R_OFFSET[k] + i, {re, im} 2 x 18 bits",
              [complex_word(v) for k in range(1, K_MAX + 1) for v in design.rot[k]])

    package = f"""// {HEADER}
package das_coef_pkg;

  localparam int PFB_TAPS = {PFB_TAPS};
  localparam int PFB_BRANCHES = {BRANCHES};
  localparam int PFB_TAPS_PER_BRANCH = {TAPS_PER_BRANCH};
  localparam int S_PFB = {design.s_pfb};
  localparam int S_X = {design.s_x};

  localparam int N_E = {design.n_e};
  localparam int D_E = {design.d_e};
  localparam int S_E = {design.s_e};

  // Icarus takes no array parameters, so tables are flat vectors with
  // element i in bits [w*i +: w] (two's complement for coefficients)
  localparam logic [N_E*{COEF_BITS}-1:0] EL_RE = {sv_packed(design.el.real, COEF_BITS)};
  localparam logic [N_E*{COEF_BITS}-1:0] EL_IM = {sv_packed(design.el.imag, COEF_BITS)};

  localparam int B = {design.span};
  localparam int S_G = {design.s_g};
  localparam int G_WORDS = {g_words};
  localparam logic [{K_MAX + 1}*16-1:0] G_OFFSET = {sv_packed(g_offset, 16)};

  localparam int S_R = {design.s_r};
  localparam int R_WORDS = {r_words};
  localparam logic [{K_MAX + 1}*16-1:0] R_OFFSET = {sv_packed(r_offset, 16)};

  // ADC sample x[i] comes out as y[n] with t_n = 64n/k = i + DELAY_HALF_SAMPLES/2
  localparam int DELAY_HALF_SAMPLES = {int(round(2 * design.path_delay()[0]))};
  localparam int DELAY_SIGN = {design.path_delay()[1]};

endpackage
"""
    (rtl_dir / "das_coef_pkg.sv").write_text(package)

    header = f"""// {HEADER}
#pragma once

#include <cstdint>

namespace das::coef {{

constexpr int PFB_TAPS = {PFB_TAPS};
constexpr int S_PFB = {design.s_pfb};
constexpr int S_X = {design.s_x};
constexpr int32_t HQ[PFB_TAPS] = {{
    {c_list(design.hq)}
}};

constexpr int N_E = {design.n_e};
constexpr int D_E = {design.d_e};
constexpr int S_E = {design.s_e};
constexpr int32_t EL_RE[N_E] = {{ {c_list(design.el.real, 16)} }};
constexpr int32_t EL_IM[N_E] = {{ {c_list(design.el.imag, 16)} }};

constexpr int B = {design.span};
constexpr int S_G = {design.s_g};
constexpr int G_WORDS = {g_words};
constexpr int G_OFFSET[{K_MAX + 1}] = {{ {c_list(g_offset, 17)} }};
constexpr int32_t G[G_WORDS] = {{
    {c_list([v for k in range(1, K_MAX + 1) for v in design.g[k]])}
}};

constexpr int S_R = {design.s_r};
constexpr int R_WORDS = {r_words};
constexpr int R_OFFSET[{K_MAX + 1}] = {{ {c_list(r_offset, 17)} }};
constexpr int32_t R_RE[R_WORDS] = {{
    {c_list([v.real for k in range(1, K_MAX + 1) for v in design.rot[k]])}
}};
constexpr int32_t R_IM[R_WORDS] = {{
    {c_list([v.imag for k in range(1, K_MAX + 1) for v in design.rot[k]])}
}};

// ADC sample x[i] comes out as y[n] with t_n = 64n/k = i + DELAY_HALF_SAMPLES/2
constexpr int DELAY_HALF_SAMPLES = {int(round(2 * design.path_delay()[0]))};
constexpr int DELAY_SIGN = {design.path_delay()[1]};

}}
"""
    (model_dir / "das_coef.h").write_text(header)


def save_design(path, settings, h, synth, el, edge_shift, generated="Generated by gen/coefgen.py --optimize"):
    record = {
        "generated": generated,
        "settings": settings,
        "synthesis_delay": synth.delay,
        "edge_shift": edge_shift,
        "h": [float(v) for v in h[:HALF_TAPS]],
        "g": [float(v) for v in synth.weights],
        "el_re": [int(v) for v in np.round(el.real * 2.0 ** edge_shift)],
        "el_im": [int(v) for v in np.round(el.imag * 2.0 ** edge_shift)],
    }
    path.write_text(json.dumps(record, indent=1) + "\n")


def requantize(path, digits, log):
    """Solve EL again for the h and g of a design file and fix it to the digits given.

    The one-channel filter is derived from EL, so its stop rows take part in the solve. A
    file from before that change keeps its h and g and loses its own EO.
    """
    record = json.loads(path.read_text())
    settings, h, synth, el, edge_shift = load_design(path)
    settings.pop("one_channel_digits", None)
    problem = Problem(settings["span"], settings["edge_taps"], settings["ripple"], 10 ** (-settings["stop"] / 20),
                      far=settings["far"], line_share=settings["line_share"])
    params, _ = problem.step_edge(h, synth)
    params, _ = quantize_edge(problem, h, synth, params, edge_shift, digits, log)
    el = edge_taps(params, settings["edge_taps"])
    settings.update(digits=digits)
    generated = record["generated"]
    if "eo" in record:
        generated += f", then --requantize --digits {digits} with EO derived from EL"
    save_design(path, settings, h, synth, el, edge_shift, generated)


def load_design(path):
    record = json.loads(path.read_text())
    settings = record["settings"]
    half = np.array(record["h"])
    h = np.concatenate([half, half[::-1]])
    synth = Synthesis(settings["span"], record["synthesis_delay"], record["g"])
    scale = 2.0 ** record["edge_shift"]
    el = (np.array(record["el_re"]) + 1j * np.array(record["el_im"])) / scale
    return settings, h, synth, el, record["edge_shift"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--optimize", action="store_true",
                        help="run the joint design and write the design file, else read it")
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("gen/filter_design.json"))
    parser.add_argument("--span", type=int, default=8, help="synthesis span B in blocks")
    parser.add_argument("--edge-taps", type=int, default=15, help="edge filter length N_E (odd)")
    parser.add_argument("--ripple", type=float, default=0.003, help="design ripple, linear, each side")
    parser.add_argument("--stop", type=float, default=72.0, help="design rejection in dB")
    parser.add_argument("--terms", type=int, default=20, help="cosine terms of g")
    parser.add_argument("--far", type=float, default=16.0, help="share of the stop level for far channels")
    parser.add_argument("--line-share", type=float, default=3.0, help="share of the stop level per output line")
    parser.add_argument("--iterations", type=int, default=16)
    parser.add_argument("--digits", type=int, default=3, help="CSD digits per part of an EL coefficient")
    parser.add_argument("--requantize", action="store_true",
                        help="keep h and g of the design file and solve EL again with the digits given")
    parser.add_argument("--report", action="store_true", help="print the floating-point analysis")
    parser.add_argument("--xform", type=pathlib.Path, default=pathlib.Path("model/gen/das_xform.h"),
                        help="transform header with the shifts SA and SC")
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl/gen"))
    parser.add_argument("--model", type=pathlib.Path, default=pathlib.Path("model/gen"))
    args = parser.parse_args()

    log = lambda text: print(f"coefgen: {text}", file=sys.stderr)
    if not args.xform.exists():
        sys.exit(f"coefgen: {args.xform} is missing, run gen/xformgen.py first")

    if args.optimize:
        if args.edge_taps % 2 == 0:
            sys.exit("coefgen: the edge filter length must be odd")
        if (args.edge_taps - 1 + args.span) % 4 != 2:
            sys.exit(f"coefgen: with B = {args.span} g cannot be centred in its span unless 2 D_E + B is 2 "
                     f"modulo 4, for example N_E = {15 if args.span % 4 == 0 else 13}")
        settings = {name: getattr(args, name) for name in
                    ("span", "edge_taps", "ripple", "stop", "terms", "far", "line_share", "iterations", "digits")}
        problem, h, synth, el = design_float(args.span, args.edge_taps, args.ripple, 10 ** (-args.stop / 20),
                                                 args.terms, args.iterations, log,
                                                 far=args.far, line_share=args.line_share)
        edge_shift = COEF_BITS - 1
        el, _ = quantize_edge(problem, h, synth, el, edge_shift, args.digits, log)
        el = edge_taps(el, args.edge_taps)
        save_design(args.design, settings, h, synth, el, edge_shift)
    elif not args.design.exists():
        sys.exit(f"coefgen: {args.design} is missing, run with --optimize")
    elif args.requantize:
        requantize(args.design, args.digits, log)

    settings, h, synth, el, edge_shift = load_design(args.design)
    design = Design(h, synth, el, edge_shift, transform_shifts(args.xform))
    args.rtl.mkdir(parents=True, exist_ok=True)
    args.model.mkdir(parents=True, exist_ok=True)
    write_outputs(design, args.rtl, args.model)
    if args.report:
        for name, value in design.levels().items():
            log(f"{name}: {value:.0f}")
        analyse(design, log)


if __name__ == "__main__":
    main()
