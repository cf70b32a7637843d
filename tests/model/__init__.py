"""Self-tests of the reference model."""


class Skip(Exception):
    """Raised by a test that does not apply to this run."""
