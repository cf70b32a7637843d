"""Reference model of the Golconda-DEMOD demodulator."""
