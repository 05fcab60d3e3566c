# Spare cell checks of release 2.1
