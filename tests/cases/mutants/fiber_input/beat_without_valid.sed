# ------------------------------------------------------------------------------
# beat_without_valid.sed: beat count runs through valid gaps
# ------------------------------------------------------------------------------
s/\.enable    (keep),/.enable    (accept | active),/
