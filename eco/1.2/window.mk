# window of release 1.2
