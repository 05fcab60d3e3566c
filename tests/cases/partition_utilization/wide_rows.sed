# The partition's rows drawn 8,000 sites long, nearly twice its width, so that its cells and
# macros fill under a third of the core
s/^\(ROW [^ ]* CoreSite [0-9]* [0-9]* [NSFEW]* DO \)[0-9]*/\18000/
