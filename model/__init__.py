"""Bit-exact model of a kokkola-bgs lane, the two-lane split and a floating-point reference."""
