# A repair that changes nothing, on which the ECO stage must fail
