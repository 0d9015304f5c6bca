"""Bit-accurate reference model of Ferrol-MME and the host's coefficient compiler."""
