# tests of release 1.2
