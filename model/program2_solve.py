# ============================================================================
# program2_solve.py
# Whole correction-solve program, prologue to HALT
# ============================================================================

import asm2
import program2
import program2_costate
import program2_prologue
import program2_vectors as vectors

SCALAR_DISTANCE = 16            # a lane sum in S0 or S1, to CHECK or the next use

CONSTANTS = vectors.CONSTANTS


def build():
    """The program of section 7.9.8: prologue, then iterations of the factor
    sweep, CHECK, the predictor, the corrector sweeps and ITER, then the
    costate pass and HALT."""
    code = program2.Code()
    code.phases = [('prologue', 0)]
    program2_prologue.prologue(code)
    code.phases.append(('factor sweep', len(code.records)))
    start = code.op('iteration start', ctl='ITSTART')
    mu = program2.factor_sweep(code)
    code.op('flag = mu < TOL', [(mu, SCALAR_DISTANCE)], ctl='CHECK',
            compare=(asm2.SX_SCALAR, asm2.SX_TOL))
    last = mu
    for name, phase in (('predictor', vectors.predictor), ('corrector backward', vectors.corrector_backward),
                        ('corrector forward', vectors.corrector_forward)):
        code.phases.append((name, len(code.records)))
        last = phase(code, [(last, vectors.PHASE_CHANGE)])
    code.phases.append(('iteration end', len(code.records)))
    code.op('next iteration', [(last, SCALAR_DISTANCE)], ctl='ITER', target=start)
    code.phases.append(('costate pass', len(code.records)))
    program2_costate.costate_pass(code)
    code.op('end of solve', ctl='HALT')
    return code
