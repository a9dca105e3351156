"""Bit-exact reference model of the beamspace combiner."""
