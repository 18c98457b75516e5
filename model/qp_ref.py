# ============================================================================
# qp_ref.py
# Double-precision reference solve and KKT check
# ============================================================================

import numpy as np


# ---------------------------------------------------------------- problems

def random_problem(seed, nx, nu, stages, active=True):
    """A well-posed problem whose bounds bind at a few stages."""
    rng = np.random.default_rng(seed)
    problem = {'nx': nx, 'nu': nu, 'N': stages}

    def spd(n, low, high):
        basis, _ = np.linalg.qr(rng.normal(size=(n, n)))
        return basis @ np.diag(rng.uniform(low, high, n)) @ basis.T

    base = rng.normal(size=(nx, nx))
    base *= 1.05 / max(abs(np.linalg.eigvals(base)))
    problem['A'] = [base + 0.05 * rng.normal(size=(nx, nx)) for _ in range(stages)]
    problem['B'] = [rng.normal(size=(nx, nu)) * 0.5 for _ in range(stages)]
    problem['c'] = [0.05 * rng.normal(size=nx) for _ in range(stages)]
    problem['Q'] = spd(nx, 0.5, 2.0)
    problem['QN'] = spd(nx, 1.0, 4.0)
    problem['R'] = spd(nu, 0.2, 1.0)
    problem['q'] = [None] + [0.2 * rng.normal(size=nx) for _ in range(stages)]
    problem['r'] = [0.2 * rng.normal(size=nu) for _ in range(stages)]
    problem['x0'] = rng.uniform(-1.0, 1.0, nx)
    span = 1.0 if active else 20.0
    problem['xmin'] = -span * rng.uniform(0.8, 1.5, nx)
    problem['xmax'] = span * rng.uniform(0.8, 1.5, nx)
    problem['umin'] = -span * rng.uniform(0.3, 0.8, nu)
    problem['umax'] = span * rng.uniform(0.3, 0.8, nu)
    return rounded(problem)


def well_posed_problem(seed, nx, nu, stages, tries=20):
    """The first random problem from seed on that the reference solves."""
    for attempt in range(tries):
        problem = random_problem(seed + 1000 * attempt, nx, nu, stages)
        with np.errstate(all='ignore'):
            z = solve(problem)
        if np.all(np.isfinite(z)):
            residual = kkt_residual(problem, z)
            if max(residual.values()) < 1e-6:
                return problem
    raise ValueError('no well-posed problem from seed %d' % seed)


def rounded(problem):
    """Round every number to FP32, as it is loaded."""
    out = {}
    for key, value in problem.items():
        if isinstance(value, list):
            out[key] = [None if item is None else np.asarray(item, dtype=np.float32).astype(np.float64)
                        for item in value]
        elif isinstance(value, np.ndarray):
            out[key] = value.astype(np.float32).astype(np.float64)
        else:
            out[key] = value
    return out


def scaled(data, f):
    """The same problem with x and u in units of 1/f: the cost, every s lambda
    and mu are unchanged, and f a power of two keeps every word exact."""
    out = dict(data)
    for key in ('x0', 'xmin', 'xmax', 'umin', 'umax'):
        out[key] = data[key] * f
    for key in ('Q', 'QN', 'R'):
        out[key] = data[key] / f ** 2
    out['c'] = [vector * f for vector in data['c']]
    out['q'] = [None if vector is None else vector / f for vector in data['q']]
    out['r'] = [vector / f for vector in data['r']]
    for key in ('x_start', 'u_start'):
        if data.get(key) is not None:
            out[key] = [None if vector is None else vector * f for vector in data[key]]
    duals = data.get('duals')
    out['duals'] = (np.ones((data['N'], 24)) if duals is None else duals) / f
    return rounded(out)


def box_problem(f):
    """x(1) = x(0) + u(0) from x(0) = 3f into |x| <= 2f with |u| <= f."""
    one = np.ones(1)
    data = {'nx': 1, 'nu': 1, 'N': 1, 'A': [np.eye(1)], 'B': [np.eye(1)], 'c': [np.zeros(1)],
            'Q': np.eye(1), 'QN': np.eye(1), 'R': 0.1 * np.eye(1), 'q': [None, np.zeros(1)],
            'r': [np.zeros(1)], 'x0': 3 * one, 'xmin': -2 * one, 'xmax': 2 * one, 'umin': -one,
            'umax': one, 'x_start': [None, np.zeros(1)], 'u_start': [np.zeros(1)],
            'duals': np.ones((1, 24))}
    return scaled(rounded(data), f)


# ---------------------------------------------------------------- dense form
# z = [u(0), x(1), u(1), x(2), ..., u(N-1), x(N)]

def dense(problem):
    nx, nu, stages = problem['nx'], problem['nu'], problem['N']
    width = stages * (nx + nu)

    def u_index(k):
        return k * (nx + nu)

    def x_index(k):
        return (k - 1) * (nx + nu) + nu

    hessian = np.zeros((width, width))
    gradient = np.zeros(width)
    lower = np.zeros(width)
    upper = np.zeros(width)
    for k in range(stages):
        s = u_index(k)
        hessian[s:s + nu, s:s + nu] = problem['R']
        gradient[s:s + nu] = problem['r'][k]
        lower[s:s + nu], upper[s:s + nu] = problem['umin'], problem['umax']
    for k in range(1, stages + 1):
        s = x_index(k)
        hessian[s:s + nx, s:s + nx] = problem['QN'] if k == stages else problem['Q']
        gradient[s:s + nx] = problem['q'][k]
        lower[s:s + nx], upper[s:s + nx] = problem['xmin'], problem['xmax']

    equality = np.zeros((stages * nx, width))
    rhs = np.zeros(stages * nx)
    for k in range(stages):
        rows = slice(k * nx, (k + 1) * nx)
        equality[rows, x_index(k + 1):x_index(k + 1) + nx] = -np.eye(nx)
        equality[rows, u_index(k):u_index(k) + nu] = problem['B'][k]
        if k == 0:
            rhs[rows] = -(problem['A'][0] @ problem['x0'] + problem['c'][0])
        else:
            equality[rows, x_index(k):x_index(k) + nx] = problem['A'][k]
            rhs[rows] = -problem['c'][k]
    return hessian, gradient, equality, rhs, lower, upper, u_index, x_index


def split(problem, z):
    nx, nu, stages = problem['nx'], problem['nu'], problem['N']
    *_, u_index, x_index = dense(problem)
    u = [z[u_index(k):u_index(k) + nu] for k in range(stages)]
    x = [problem['x0']] + [z[x_index(k):x_index(k) + nx] for k in range(1, stages + 1)]
    return x, u


def join(problem, x, u):
    nx, nu, stages = problem['nx'], problem['nu'], problem['N']
    *_, u_index, x_index = dense(problem)
    z = np.zeros(stages * (nx + nu))
    for k in range(stages):
        z[u_index(k):u_index(k) + nu] = u[k]
    for k in range(1, stages + 1):
        z[x_index(k):x_index(k) + nx] = x[k]
    return z


# ---------------------------------------------------------------- reference solve

def solve(problem, tolerance=1e-11, iterations=100):
    """Dense Mehrotra interior-point solve in double precision."""
    hessian, gradient, equality, rhs, lower, upper, *_ = dense(problem)
    width = len(gradient)
    rows = len(rhs)
    z = 0.5 * (lower + upper)
    lam_l = np.ones(width)
    lam_u = np.ones(width)
    nu_eq = np.zeros(rows)
    for _ in range(iterations):
        s_l = z - lower
        s_u = upper - z
        r_dual = hessian @ z + gradient + equality.T @ nu_eq - lam_l + lam_u
        r_prim = equality @ z - rhs
        mu = (s_l @ lam_l + s_u @ lam_u) / (2 * width)
        if mu < tolerance and max(abs(r_dual).max(), abs(r_prim).max(initial=0)) < tolerance:
            break
        diagonal = lam_l / s_l + lam_u / s_u
        kkt = np.block([[hessian + np.diag(diagonal), equality.T],
                        [equality, np.zeros((rows, rows))]])

        def direction(target, corr_l, corr_u):
            comp_l = target - s_l * lam_l - corr_l
            comp_u = target - s_u * lam_u - corr_u
            right = np.concatenate([-r_dual + comp_l / s_l - comp_u / s_u, -r_prim])
            step = np.linalg.solve(kkt, right)
            dz = step[:width]
            dnu = step[width:]
            dl = (comp_l - lam_l * dz) / s_l
            du = (comp_u + lam_u * dz) / s_u
            return dz, dnu, dl, du

        def longest(dz, dl, du):
            alpha = 1.0
            for value, change in ((s_l, dz), (s_u, -dz), (lam_l, dl), (lam_u, du)):
                negative = change < 0
                if negative.any():
                    alpha = min(alpha, (-value[negative] / change[negative]).min())
            return alpha

        dz, dnu, dl, du = direction(0.0, 0.0, 0.0)
        alpha = longest(dz, dl, du)
        mu_aff = ((s_l + alpha * dz) @ (lam_l + alpha * dl) + (s_u - alpha * dz) @ (lam_u + alpha * du)) / (2 * width)
        sigma = (mu_aff / mu) ** 3
        dz, dnu, dl, du = direction(sigma * mu, dz * dl, -dz * du)
        alpha = min(1.0, 0.99 * longest(dz, dl, du))
        z = z + alpha * dz
        nu_eq = nu_eq + alpha * dnu
        lam_l = lam_l + alpha * dl
        lam_u = lam_u + alpha * du
    return z


# ---------------------------------------------------------------- KKT check

def kkt_residual(problem, z, active_tolerance=1e-4):
    """Largest stationarity, dynamics and bound residual of a primal point,
    with multipliers fitted by least squares on the bounds it touches."""
    hessian, gradient, equality, rhs, lower, upper, *_ = dense(problem)
    scale = max(1.0, np.abs(upper - lower).max())
    at_lower = (z - lower) < active_tolerance * scale
    at_upper = (upper - z) < active_tolerance * scale
    columns = [equality.T]
    if at_lower.any():
        columns.append(-np.eye(len(z))[:, at_lower])
    if at_upper.any():
        columns.append(np.eye(len(z))[:, at_upper])
    basis = np.hstack(columns)
    grad = hessian @ z + gradient
    multipliers, *_ = np.linalg.lstsq(basis, -grad, rcond=None)
    stationarity = np.abs(grad + basis @ multipliers).max()
    bound_multipliers = multipliers[equality.shape[0]:]
    sign = max(0.0, -bound_multipliers.min(initial=0.0))
    return {
        'stationarity': stationarity,
        'dynamics': np.abs(equality @ z - rhs).max(),
        'bounds': max(0.0, (lower - z).max(), (z - upper).max()),
        'multiplier_sign': sign,
    }


def objective(problem, z):
    hessian, gradient, *_ = dense(problem)
    return 0.5 * z @ hessian @ z + gradient @ z
