"""Reference models of the acquisition core."""
