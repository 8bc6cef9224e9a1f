# PLACE AND ROUTE HOOKS
# Fixed effort, so that runs with the same inputs repeat.
set_effort normal
