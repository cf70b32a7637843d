"""Principal PAM pulses and pseudo-symbols."""

import os

import numpy as np

from model import pam
from tests.model import Skip


def test_stored_tables_approximate_the_signal():
    ratio = pam.approximation_error_db(pam.pulses(), pam.pseudo_symbols())
    assert ratio > 37.0, ratio


def test_pseudo_symbols_have_unit_magnitude():
    magnitude = np.abs(pam.pseudo_symbols())
    assert np.all(np.abs(magnitude - 1) < 1e-3)
    taps = np.asarray(pam.PULSE_TAPS)
    assert taps.shape == (2, 3, 8) and np.abs(taps).max() <= 511
    pseudo = np.asarray(pam.PSEUDO_SYMBOLS)
    assert pseudo.shape == (2, 3, 4, 4, 2) and np.abs(pseudo).max() <= 2047


def test_conjugate_symmetry():
    # alpha -> -alpha conjugates the signal, so beta(3-u, 3-c) = conj(beta(u, c))
    beta = pam.pseudo_symbols()
    mirrored = beta[:, :, ::-1, ::-1]
    assert np.max(np.abs(mirrored - np.conj(beta))) < 2e-3


def test_laurent_start_is_worse():
    training = pam.training_set(2000)
    beta = pam.laurent_pseudo_symbols()
    pulses = pam.fit_pulses(beta, *training)
    ratio = pam.approximation_error_db(pulses, beta)
    assert 18.0 < ratio < 21.0, ratio


def test_fit_reproduces_stored_tables():
    if not os.environ.get("MODEL_FULL"):
        raise Skip("the fit takes about 30 s, set MODEL_FULL=1 to run it")
    taps, pseudo = pam.quantize(*pam.fit())
    assert np.max(np.abs(taps - np.asarray(pam.PULSE_TAPS))) <= 1
    assert np.max(np.abs(pseudo - np.asarray(pam.PSEUDO_SYMBOLS))) <= 1
