# One mode for the hand-off timing model, named by the environment's MODE
# (func or shift). The model is written without the inputs' driving cell,
# which it would otherwise count into every arc.
set timing_model_view 1
source constraints/$::env(MODE).sdc
